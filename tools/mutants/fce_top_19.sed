s/^\( *\)tiles <= tiles + 32'(tile_increment);$/\1tiles <= (tiles + 32'(tile_increment)) \& ~32'h0040_0000;/
