package fce_ref_pkg;

  // TILE STATES
  localparam logic [1:0] STATE_EXPANDED = 2'b00;
  localparam logic [1:0] STATE_CLEARED = 2'b01;
  localparam logic [1:0] STATE_SINGLE = 2'b10;

  localparam int TILES_PER_TARGET = 16384;
  localparam int MD_WORDS = 2048;

  // DESCRIPTOR OF ONE TARGET
  typedef struct {
    logic [63:0] clear_color;
    logic [31:0] fmask_base;
    logic [31:0] color_base;
    logic [15:0] slot_stride;
    logic [7:0]  width;
    logic [7:0]  height;
    logic        format_64;
    logic        expand_only;           // FORMAT[1], stepping B1 only
  } descriptor_t;

  // ONE REWRITTEN ROW
  typedef struct {
    logic [127:0] beat;
    logic [15:0]  slots;
    logic [7:0]   mask;
  } row_result_t;

  // PIXEL REWRITE
  function automatic logic [15:0] rewrite_pixel(input logic [15:0] pixel, output logic changed,
                                                output logic [1:0] slot);
    logic [3:0] used;
    logic [3:0] clear;
    logic [15:0] result;

    used = '0;
    clear = '0;
    for (int s = 0; s < 4; s++) begin
      if (pixel[3*s+2]) begin
        clear[s] = 1'b1;
      end else begin
        used[pixel[3*s+:2]] = 1'b1;
      end
    end

    slot = 2'd0;
    for (int f = 3; f >= 0; f--) begin
      if (!used[f]) begin
        slot = 2'(f);
      end
    end

    result = pixel;
    for (int s = 0; s < 4; s++) begin
      if (clear[s]) begin
        result[3*s+:3] = {1'b0, slot};
      end
    end
    changed = |clear;
    if (!changed) begin
      slot = 2'd0;
    end
    return result;
  endfunction

  // ROW REWRITE
  function automatic row_result_t rewrite_row(input logic [127:0] beat);
    row_result_t result;
    logic changed;
    logic [1:0] slot;

    for (int p = 0; p < 8; p++) begin
      result.beat[16*p+:16] = rewrite_pixel(beat[16*p+:16], changed, slot);
      result.mask[p] = changed;
      result.slots[2*p+:2] = slot;
    end
    return result;
  endfunction

  // SINGLE-FRAGMENT TILES
  // A pixel ends with one fragment when index[1:0] of its four written-back
  // samples are equal. Stepping A writes EXPANDED whatever the result, and so
  // does a stepping B1 pass whose descriptor has EXPAND_ONLY set.
  function automatic bit pixel_single(input logic [15:0] written);
    for (int s = 1; s < 4; s++) begin
      if (written[3*s+:2] != written[1:0]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit row_single(input logic [127:0] written);
    for (int p = 0; p < 8; p++) begin
      if (!pixel_single(written[16*p+:16])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [1:0] finished_state(input bit stepping_b, input bit expand_only, input bit single);
    return (stepping_b && !expand_only && single) ? STATE_SINGLE : STATE_EXPANDED;
  endfunction

  // SIZES
  function automatic int tiles_across(input logic [7:0] size);
    return (size > 8'd128) ? 128 : int'(size);
  endfunction

  function automatic int bytes_per_pixel(input descriptor_t d);
    return d.format_64 ? 8 : 4;
  endfunction

  // ADDRESSES
  function automatic logic [31:0] fmask_address(input descriptor_t d, input int t, input int r);
    return d.fmask_base + 32'(128 * t) + 32'(16 * r);
  endfunction

  function automatic logic [31:0] color_address(input descriptor_t d, input int t, input int r);
    return d.color_base + 32'((64 * t + 8 * r) * bytes_per_pixel(d));
  endfunction

  function automatic logic [31:0] pixel_address(input descriptor_t d, input logic [31:0] row_address,
                                                input int p, input logic [1:0] slot);
    return row_address + 32'(p * bytes_per_pixel(d)) + 32'(slot) * {d.slot_stride, 16'h0000};
  endfunction

  function automatic logic [15:0] tile_address(input logic [1:0] target, input int t);
    return {target, 14'(t)};
  endfunction

  function automatic logic [10:0] md_address(input logic [1:0] target, input int tile_y, input int lane);
    return {target, 7'(tile_y), 2'(lane)};
  endfunction

  function automatic int lane_of(input int t);
    return t & 3;
  endfunction

  // FRAGMENT-MASK AND COLOR MEMORY
  class fce_ref_memory;
    logic [127:0] fmask[logic [31:0]];
    logic [63:0] color[logic [31:0]];

    function logic [127:0] read_beat(input logic [31:0] address);
      if (fmask.exists(address)) begin
        return fmask[address];
      end
      return '0;
    endfunction

    function void write_beat(input logic [31:0] address, input logic [127:0] data);
      fmask[address] = data;
    endfunction

    function void write_color(input logic [31:0] address, input logic [63:0] value, input logic format_64);
      color[address] = format_64 ? value : {32'h0, value[31:0]};
    endfunction

    function row_result_t eliminate_row(input descriptor_t d, input int t, input int r);
      row_result_t result;
      logic [31:0] row_address;

      result = rewrite_row(read_beat(fmask_address(d, t, r)));
      write_beat(fmask_address(d, t, r), result.beat);
      row_address = color_address(d, t, r);
      for (int p = 0; p < 8; p++) begin
        if (result.mask[p]) begin
          write_color(pixel_address(d, row_address, p, result.slots[2*p+:2]), d.clear_color, d.format_64);
        end
      end
      return result;
    endfunction

    function int eliminate_tile(input descriptor_t d, input int t, output bit single);
      row_result_t result;
      int pixels;

      pixels = 0;
      single = 1'b1;
      for (int r = 0; r < 8; r++) begin
        result = eliminate_row(d, t, r);
        pixels += $countones(result.mask);
        single &= row_single(result.beat);
      end
      return pixels;
    endfunction

    // Copies one tile's rows and every color word it can own, for tiles left undefined by a reset.
    function void copy_tile(input fce_ref_memory source, input descriptor_t d, input int t);
      logic [31:0] address;

      for (int r = 0; r < 8; r++) begin
        address = fmask_address(d, t, r);
        if (source.fmask.exists(address)) begin
          fmask[address] = source.fmask[address];
        end else begin
          fmask.delete(address);
        end
        for (int p = 0; p < 8; p++) begin
          for (int s = 0; s < 4; s++) begin
            address = pixel_address(d, color_address(d, t, r), p, 2'(s));
            if (source.color.exists(address)) begin
              color[address] = source.color[address];
            end else begin
              color.delete(address);
            end
          end
        end
      end
    endfunction

    function void copy_from(input fce_ref_memory source);
      fmask = source.fmask;
      color = source.color;
    endfunction

    // Returns the number of differing words and reports the first few.
    function int compare(input fce_ref_memory other, input string label);
      int differences;

      differences = 0;
      foreach (fmask[address]) begin
        if (other.read_beat(address) !== fmask[address]) begin
          if (differences < 4) begin
            $display("  %s: fragment mask at %08h is %032h, expected %032h", label, address,
                     other.read_beat(address), fmask[address]);
          end
          differences++;
        end
      end
      foreach (other.fmask[address]) begin
        if (!fmask.exists(address) && other.fmask[address] !== '0) begin
          if (differences < 4) begin
            $display("  %s: fragment mask at %08h written unexpectedly", label, address);
          end
          differences++;
        end
      end
      foreach (color[address]) begin
        if (!other.color.exists(address) || other.color[address] !== color[address]) begin
          if (differences < 4) begin
            $display("  %s: color at %08h is %016h, expected %016h", label, address,
                     other.color.exists(address) ? other.color[address] : 64'hx, color[address]);
          end
          differences++;
        end
      end
      foreach (other.color[address]) begin
        if (!color.exists(address)) begin
          if (differences < 4) begin
            $display("  %s: color at %08h written unexpectedly", label, address);
          end
          differences++;
        end
      end
      return differences;
    endfunction
  endclass

  // TILE METADATA
  class fce_ref_metadata;
    logic [63:0] word[MD_WORDS];

    function void update(input logic [10:0] address, input logic [63:0] data);
      word[address] = data;
    endfunction

    function logic [63:0] read(input logic [10:0] address);
      return word[address];
    endfunction

    function logic [1:0] state(input logic [1:0] target, input int t);
      int tile_x;
      int tile_y;

      tile_x = t & 127;
      tile_y = t >> 7;
      return word[md_address(target, tile_y, tile_x & 3)][2*(tile_x>>2)+:2];
    endfunction

    function void set_state(input logic [1:0] target, input int t, input logic [1:0] value);
      int tile_x;
      int tile_y;

      tile_x = t & 127;
      tile_y = t >> 7;
      word[md_address(target, tile_y, tile_x & 3)][2*(tile_x>>2)+:2] = value;
    endfunction

    // Tiles that a pass takes, in scan order of each lane
    function void dirty_tiles(input logic [1:0] target, input descriptor_t d, ref int tiles[$]);
      tiles.delete();
      for (int tile_y = 0; tile_y < tiles_across(d.height); tile_y++) begin
        for (int tile_x = 0; tile_x < tiles_across(d.width); tile_x++) begin
          if (state(target, tile_y * 128 + tile_x) == STATE_CLEARED) begin
            tiles.push_back(tile_y * 128 + tile_x);
          end
        end
      end
    endfunction
  endclass

  // EXPECTED RESULT OF A WHOLE PASS
  function automatic int run_pass(input fce_ref_memory memory, input fce_ref_metadata metadata,
                                  input logic [1:0] target, input descriptor_t d, input bit stepping_b,
                                  output int pixels);
    int tiles[$];
    bit single;

    metadata.dirty_tiles(target, d, tiles);
    pixels = 0;
    foreach (tiles[i]) begin
      pixels += memory.eliminate_tile(d, tiles[i], single);
      metadata.set_state(target, tiles[i], finished_state(stepping_b, d.expand_only, single));
    end
    return tiles.size();
  endfunction

  // TRACKER ANSWER RULES
  typedef enum int {ANSWER_FREE, ANSWER_BUSY, ANSWER_EITHER} answer_t;

  class fce_ref_tracker;
    int entries;
    bit in_use[128];
    int replay_id;
    int unsigned refused;
    int protocol_errors;

    function new(input int entries);
      this.entries = entries;
      reset();
    endfunction

    function void reset();
      foreach (in_use[i]) begin
        in_use[i] = 1'b0;
      end
      replay_id = -1;
      refused = 0;
      protocol_errors = 0;
    endfunction

    function bit bad_allocate(input int id);
      return id >= entries || in_use[id];
    endfunction

    // The answer the rules allow, from what the testbench knows of the tile
    function answer_t expect_allocate(input int id, input bit tile_under_elimination, input bit tile_clean);
      if (bad_allocate(id)) begin
        return ANSWER_FREE;
      end
      if (replay_id >= 0 && id != replay_id) begin
        return ANSWER_BUSY;
      end
      if (tile_under_elimination) begin
        return ANSWER_BUSY;
      end
      if (tile_clean) begin
        return ANSWER_FREE;
      end
      return ANSWER_EITHER;
    endfunction

    function void apply_allocate(input int id, input bit busy);
      if (bad_allocate(id)) begin
        protocol_errors++;
        return;
      end
      if (busy) begin
        refused++;
        if (replay_id < 0) begin
          replay_id = id;
        end
        return;
      end
      if (id == replay_id) begin
        replay_id = -1;
      end
      in_use[id] = 1'b1;
    endfunction

    // Returns 1 for a retire of an idle or out-of-range id
    function bit apply_retire(input int id);
      if (id >= entries || !in_use[id]) begin
        protocol_errors++;
        return 1'b1;
      end
      in_use[id] = 1'b0;
      return 1'b0;
    endfunction
  endclass

endpackage
