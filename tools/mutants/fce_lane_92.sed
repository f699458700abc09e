/^      finish_slot_q <= close_slot;$/d
s/^\(    \)if (close_start) begin$/\1finish_slot_q <= close_slot;\n\1if (close_start) begin/
