package fce_tb_pkg;

  import fce_ref_pkg::*;

  // RUN STATE
  localparam int RESET_EDGES = 4;       // core edges after core_rst_n falls before the outputs must be low
  bit powered_up;                        // set once the first core reset has been released

  // The power-up reset is low from time zero with no falling edge, so the
  // reset synchronizer takes it at its first clock edge rather than at once,
  // and a random start state leaves the outputs undefined one edge longer.
  function automatic int reset_limit();
    return powered_up ? RESET_EDGES : RESET_EDGES + 1;
  endfunction
  localparam int RELEASE_EDGES = 4;     // core edges after core_rst_n rises with the outputs still low

  longint cycle;                        // core cycles, advanced on the falling edge
  int errors;
  bit verbose;
  longint unsigned seed;
  bit stepping_b;                       // SINGLE expected for single-fragment tiles
  bit stepping_b1;                      // FORMAT[1] EXPAND_ONLY exists, ID version 2

  // COLOR-CACHE KNOBS
  int rd_ready_pct[4];
  int wb_ready_pct[4];
  int col_ready_pct[4];
  int latency_min;
  int latency_max;
  int end_stall_cycles;                 // write-back and color held low after a tile's row 6
  int color_stall_cycles;               // color alone held low after the color beat of a tile's row
  int color_stall_row;                  // that row

  // DRAW KNOBS
  bit draw_enable;
  int draw_rate_pct;
  int draw_hold_max;
  int draw_ids;
  int draw_open_pct;                    // tiles under elimination
  int draw_next_pct;                    // tiles the scanner will offer next
  int draw_other_pct;                   // tiles of other targets

  function automatic void fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  function automatic int unsigned next_random(inout longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[47:16];
  endfunction

  function automatic int pick(inout longint unsigned state, input int range);
    return (range <= 1) ? 0 : int'(next_random(state) % range);
  endfunction

  function automatic bit chance(inout longint unsigned state, input int percent);
    return pick(state, 100) < percent;
  endfunction

  // One fragment-mask pixel with the given share of samples on the clear slot
  function automatic logic [15:0] random_pixel(inout longint unsigned state, input int clear_pct);
    logic [15:0] pixel;

    pixel = 16'(next_random(state));
    for (int s = 0; s < 4; s++) begin
      pixel[3*s+2] = chance(state, clear_pct);
    end
    return pixel;
  endfunction

  function automatic logic [127:0] random_beat(inout longint unsigned state, input int clear_pct);
    logic [127:0] beat;

    for (int p = 0; p < 8; p++) begin
      beat[16*p+:16] = random_pixel(state, clear_pct);
    end
    return beat;
  endfunction

  // A pixel that ends with one fragment: every sample on the clear slot, or
  // all four on one fragment slot
  function automatic logic [15:0] single_pixel(inout longint unsigned state, input bit cleared);
    logic [15:0] pixel;
    logic [1:0] slot;

    pixel = 16'(next_random(state));
    slot = 2'(pick(state, 4));
    for (int s = 0; s < 4; s++) begin
      pixel[3*s+:3] = cleared ? {1'b1, pixel[3*s+:2]} : {1'b0, slot};
    end
    return pixel;
  endfunction

  // A pixel that ends with two fragments: one sample moved off the others'
  // fragment slot, to the clear slot or to another fragment slot
  function automatic logic [15:0] split_pixel(inout longint unsigned state);
    logic [15:0] pixel;
    logic [1:0] slot;
    logic [1:0] other;
    int s;

    pixel = 16'(next_random(state));
    slot = 2'(pick(state, 4));
    other = slot + 2'(1 + pick(state, 3));
    for (int k = 0; k < 4; k++) begin
      pixel[3*k+:3] = {1'b0, slot};
    end
    s = pick(state, 4);
    pixel[3*s+:3] = chance(state, 50) ? {1'b1, 2'(pick(state, 4))} : {1'b0, other};
    return pixel;
  endfunction

  // A row of single-fragment pixels, the given share of them cleared
  function automatic logic [127:0] single_beat(inout longint unsigned state, input int clear_pct);
    logic [127:0] beat;

    for (int p = 0; p < 8; p++) begin
      beat[16*p+:16] = single_pixel(state, chance(state, clear_pct));
    end
    return beat;
  endfunction

  // EXPECTED BEATS OF ONE LANE
  typedef struct {
    logic [31:0]  address;
    logic [127:0] data;
    logic [31:0]  color_address;
    logic [15:0]  slots;
    logic [7:0]   mask;
    int           tile;                 // {target, t}
    int           row;
    longint       read_number;
  } beat_t;

  typedef struct {
    longint start;
    longint finish;
    bit     open;
    int     lane;
    int     writebacks_left;
    int     colors_left;
    bit     single;                     // every row read so far ends with one fragment per pixel
    longint last_read;                  // read request of row 7
  } window_t;

  // SCOREBOARD
  class fce_tb_board;
    fce_ref_memory actual;              // contents of the color cache
    fce_ref_memory expected;            // draws and eliminations applied in the order observed
    fce_ref_metadata metadata;          // pass results applied when the pass starts
    fce_ref_tracker tracker;
    descriptor_t registers[4];
    logic [1:0] ctrl_target;
    logic [3:0] error_expected;
    logic [3:0] error_uncertain;
    int starts_refused;
    int ctrl_errors;
    int late_accepts;                   // allocates accepted right after their tile finished
    string start_abandoned;             // the fabric reset that abandoned a CTRL write with START
    logic [63:0] md_uncertain[int];     // tile fields a reset may have left either way

    // pass
    bit pass_open;
    logic [1:0] pass_target;
    descriptor_t pass_descriptor;
    longint pass_start;
    bit pending[int];                   // dirty tiles not read yet, by t
    int lane_order[4][$];
    int pass_tiles;
    int tiles_finished;
    longint pixels;
    longint model_pixels;
    longint first_read;
    longint last_beat;
    longint first_color;
    longint last_color;
    bit draws_seen;

    // lanes
    window_t window[int];               // by tile address
    int open_tiles[$];
    int reading_tile[4];
    int reading_row[4];
    longint read_count[4];
    longint color_accepted[4];          // read number of the last accepted color beat
    beat_t writeback_queue[4][$];
    beat_t color_queue[4][$];

    // draws
    int pending_writes[int];
    longint last_retire[int];

    function new(input int entries);
      actual = new();
      expected = new();
      metadata = new();
      tracker = new(entries);
      foreach (metadata.word[i]) begin
        metadata.word[i] = '0;
      end
      pass_open = 1'b0;
      fabric_reset();
      starts_refused = 0;
      ctrl_errors = 0;
      late_accepts = 0;
      start_abandoned = "";
      for (int lane = 0; lane < 4; lane++) begin
        reading_tile[lane] = -1;
        reading_row[lane] = 8;
        read_count[lane] = 0;
        color_accepted[lane] = -1;
      end
    endfunction

    // FABRIC REGISTERS AS WRITTEN
    // Every access is a word access, so the byte offset is dropped.
    function void on_register_write(input logic [11:0] byte_address, input logic [31:0] data, input logic resp);
      logic [11:0] address;
      int target;

      address = {byte_address[11:2], 2'b00};
      if (address == 12'h004) begin
        on_ctrl_write(data, resp);
        return;
      end
      if (resp) begin
        return;
      end
      if (address == 12'h00c) begin
        error_expected &= ~data[3:0];
        error_uncertain &= ~data[3:0];
        return;
      end
      if (address < 12'h100 || address >= 12'h180) begin
        return;
      end
      target = (address - 12'h100) >> 5;
      case (address[4:0])
        5'h00: registers[target].clear_color[31:0] = data;
        5'h04: registers[target].clear_color[63:32] = data;
        5'h08: registers[target].fmask_base = data;
        5'h0c: registers[target].color_base = data;
        5'h10: registers[target].slot_stride = data[15:0];
        5'h14: begin
          registers[target].width = data[7:0];
          registers[target].height = data[23:16];
        end
        5'h18: begin
          registers[target].format_64 = data[0];
          registers[target].expand_only = stepping_b1 && data[1];
        end
        default: ;
      endcase
    endfunction

    function void on_ctrl_write(input logic [31:0] data, input logic resp);
      if (resp) begin
        ctrl_errors++;
        error_expected[3] = 1'b1;
        return;
      end
      if (!data[0]) begin
        ctrl_target = data[5:4];
        return;
      end
      if (pass_open) begin
        starts_refused++;
        error_expected[0] = 1'b1;
        return;
      end
      ctrl_target = data[5:4];
      begin_pass(data[5:4]);
    endfunction

    function void fabric_reset();
      foreach (registers[t]) begin
        registers[t] = '{clear_color: '0, fmask_base: '0, color_base: '0, slot_stride: '0, width: '0,
                         height: '0, format_64: 1'b0, expand_only: 1'b0};
      end
      ctrl_target = 2'd0;
      error_expected = '0;
      error_uncertain = '0;
    endfunction

    // BOTH IMAGES AT ONCE
    function void load_beat(input logic [31:0] address, input logic [127:0] data);
      actual.write_beat(address, data);
      expected.write_beat(address, data);
    endfunction

    // PASS START AND END
    function void begin_pass(input logic [1:0] target);
      int tiles[$];

      pass_open = 1'b1;
      pass_target = target;
      pass_descriptor = registers[target];
      pass_start = cycle;
      pending.delete();
      for (int lane = 0; lane < 4; lane++) begin
        lane_order[lane].delete();
      end
      metadata.dirty_tiles(target, pass_descriptor, tiles);
      foreach (tiles[i]) begin
        pending[tiles[i]] = 1'b1;
        lane_order[lane_of(tiles[i])].push_back(tiles[i]);
        metadata.set_state(target, tiles[i], STATE_EXPANDED);
        window.delete(tile_address(target, tiles[i]));
      end
      pass_tiles = tiles.size();
      tiles_finished = 0;
      pixels = 0;
      model_pixels = 0;
      first_read = -1;
      last_beat = -1;
      first_color = -1;
      last_color = -1;
      draws_seen = 1'b0;

      // pixels the model expects when no draw meets the pass
      foreach (tiles[i]) begin
        for (int r = 0; r < 8; r++) begin
          model_pixels += $countones(rewrite_row(actual.read_beat(fmask_address(pass_descriptor, tiles[i], r))).mask);
        end
      end
      if (verbose) begin
        $display("cycle %0d: pass on target %0d, %0d dirty tiles, %0dx%0d tiles", cycle, target, pass_tiles,
                 tiles_across(pass_descriptor.width), tiles_across(pass_descriptor.height));
      end
    endfunction

    function void end_pass();
      int first;
      int missing;

      missing = pending.num();
      if (missing > 0) begin
        void'(pending.first(first));
        fail($sformatf("pass on target %0d ended with %0d dirty tiles never read, first tile x %0d y %0d",
                       pass_target, missing, first & 127, first >> 7));
      end
      foreach (open_tiles[i]) begin
        fail($sformatf("pass ended with tile %04h still between its read and its last beat", open_tiles[i]));
      end
      if (missing == 0 && open_tiles.size() == 0 && tiles_finished != pass_tiles) begin
        fail($sformatf("pass finished %0d tiles, expected %0d", tiles_finished, pass_tiles));
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (writeback_queue[lane].size() != 0 || color_queue[lane].size() != 0) begin
          fail($sformatf("lane %0d owes %0d write-back and %0d color beats at the end of the pass", lane,
                         writeback_queue[lane].size(), color_queue[lane].size()));
        end
      end
      pass_open = 1'b0;
    endfunction

    // Core reset: tiles under elimination keep what they reached and stay CLEARED.
    function void abandon_pass(input longint reset_cycle);
      int tile;

      // BUSY reads 1 from the START until the bench has seen the pass end
      if (pass_open) begin
        error_expected[1] = 1'b1;
      end
      if (pass_open) begin
        foreach (pending[t]) begin
          metadata.set_state(pass_target, t, STATE_CLEARED);
        end
        foreach (window[address]) begin
          if (address[15:14] == pass_target) begin
            tile = address & 16'h3fff;
            if (window[address].open) begin
              metadata.set_state(pass_target, tile, STATE_CLEARED);
              expected.copy_tile(actual, pass_descriptor, tile);
              window[address].open = 1'b0;
              window[address].finish = reset_cycle;
            end else if (window[address].finish + 24 >= reset_cycle) begin
              mark_uncertain(pass_target, tile);
            end
          end
        end
      end
      open_tiles.delete();
      pending.delete();
      pass_open = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        writeback_queue[lane].delete();
        color_queue[lane].delete();
        reading_tile[lane] = -1;
        reading_row[lane] = 8;
        read_count[lane] = 0;
        color_accepted[lane] = -1;
      end
      tracker.reset();
      pending_writes.delete();
    endfunction

    // A START that a fabric reset dropped before the core took it, so no
    // tile of it was read and all stay CLEARED
    function void drop_pass();
      foreach (pending[t]) begin
        metadata.set_state(pass_target, t, STATE_CLEARED);
      end
      pending.delete();
      pass_open = 1'b0;
    endfunction

    function void mark_uncertain(input logic [1:0] target, input int t);
      int address;
      int tile_x;

      tile_x = t & 127;
      address = md_address(target, t >> 7, tile_x & 3);
      if (!md_uncertain.exists(address)) begin
        md_uncertain[address] = '0;
      end
      md_uncertain[address][2*(tile_x>>2)+:2] = 2'b11;
    endfunction

    // LANE EVENTS
    function logic [127:0] on_read(input int lane, input logic [31:0] address, output longint number);
      logic [31:0] offset;
      int t;
      int r;
      int tile;
      logic [127:0] data;
      row_result_t result;
      beat_t beat;

      data = actual.read_beat(address);
      number = read_count[lane]++;
      if (!pass_open && start_abandoned != "") begin
        fail($sformatf("the START ran after %s: lane %0d made a fragment-mask read at %08h", start_abandoned, lane,
                       address));
        return data;
      end
      if (!pass_open) begin
        fail($sformatf("lane %0d read %08h outside a pass", lane, address));
        return data;
      end
      if (first_read < 0) begin
        first_read = cycle;
      end
      offset = address - pass_descriptor.fmask_base;
      t = int'(offset >> 7);
      r = int'(offset[6:4]);
      tile = tile_address(pass_target, t);
      if (offset[3:0] != 0 || offset >= 32'(128 * TILES_PER_TARGET)) begin
        fail($sformatf("lane %0d read %08h, not a fragment-mask row of target %0d", lane, address, pass_target));
        return data;
      end
      if (lane_of(t) != lane) begin
        fail($sformatf("lane %0d read tile x %0d y %0d of lane %0d", lane, t & 127, t >> 7, lane_of(t)));
      end

      if (r == 0) begin
        if (reading_row[lane] != 8) begin
          fail($sformatf("lane %0d started tile x %0d y %0d after %0d rows of the previous tile", lane,
                         t & 127, t >> 7, reading_row[lane]));
        end
        if (!pending.exists(t)) begin
          fail($sformatf("lane %0d read tile x %0d y %0d, which is not a dirty tile of the pass or was read before",
                         lane, t & 127, t >> 7));
        end
        pending.delete(t);
        if (pending_writes.exists(tile) && pending_writes[tile] > 0) begin
          fail($sformatf("lane %0d read tile %04h with %0d draw writes pending", lane, tile, pending_writes[tile]));
        end
        if (last_retire.exists(tile) && last_retire[tile] >= cycle) begin
          fail($sformatf("lane %0d read tile %04h in the cycle of its retire", lane, tile));
        end
        window[tile] = '{start: cycle, finish: -1, open: 1'b1, lane: lane, writebacks_left: 8, colors_left: 0,
                         single: 1'b1, last_read: -1};
        open_tiles.push_back(tile);
        reading_tile[lane] = tile;
        reading_row[lane] = 0;
      end else if (tile != reading_tile[lane] || r != reading_row[lane]) begin
        fail($sformatf("lane %0d read row %0d of tile x %0d y %0d, expected row %0d of tile %04h", lane, r,
                       t & 127, t >> 7, reading_row[lane], reading_tile[lane]));
        return data;
      end
      reading_row[lane]++;

      if (expected.read_beat(address) !== data) begin
        fail($sformatf("reference image differs from the color cache at %08h before its read", address));
      end
      void'(expected.eliminate_row(pass_descriptor, t, r));

      result = rewrite_row(data);
      window[tile].single &= row_single(result.beat);
      if (r == 7) begin
        metadata.set_state(pass_target, t, finished_state(stepping_b, pass_descriptor.expand_only,
                                                          window[tile].single));
        window[tile].last_read = cycle;
      end
      beat.address = address;
      beat.data = result.beat;
      beat.color_address = color_address(pass_descriptor, t, r);
      beat.slots = result.slots;
      beat.mask = result.mask;
      beat.tile = tile;
      beat.row = r;
      beat.read_number = number;
      writeback_queue[lane].push_back(beat);
      if (result.mask != 0) begin
        color_queue[lane].push_back(beat);
        window[tile].colors_left++;
      end
      return data;
    endfunction

    // A row's write-back is offered only after its color beat was accepted,
    // so this runs on the edge before that edge's acceptances are applied.
    function void on_writeback_offered(input int lane);
      beat_t beat;

      if (writeback_queue[lane].size() == 0) begin
        return;
      end
      beat = writeback_queue[lane][0];
      if (beat.mask != 0 && color_accepted[lane] < beat.read_number) begin
        fail($sformatf("lane %0d offers the write-back of row %0d of tile %04h before its color beat was accepted",
                       lane, beat.row, beat.tile));
      end
    endfunction

    function void on_writeback(input int lane, input logic [31:0] address, input logic [127:0] data,
                               input longint returned);
      beat_t beat;

      if (writeback_queue[lane].size() == 0) begin
        fail($sformatf("lane %0d wrote back %08h with no row read", lane, address));
        return;
      end
      beat = writeback_queue[lane].pop_front();
      if (beat.read_number >= returned) begin
        fail($sformatf("lane %0d wrote back row %0d of tile %04h before its read data arrived", lane, beat.row,
                       beat.tile));
      end
      if (address !== beat.address) begin
        fail($sformatf("lane %0d write-back address %08h, expected %08h (row %0d of tile %04h)", lane, address,
                       beat.address, beat.row, beat.tile));
      end
      if (data !== beat.data) begin
        fail($sformatf("lane %0d write-back at %08h is %032h, expected %032h", lane, address, data, beat.data));
      end
      actual.write_beat(address, data);
      window[beat.tile].writebacks_left--;
      finish_if_done(beat.tile);
    endfunction

    function void on_color(input int lane, input logic [31:0] address, input logic [511:0] data,
                           input logic [15:0] slots, input logic [7:0] mask, input logic [15:0] stride,
                           input logic format_64, input longint returned);
      beat_t beat;
      logic [15:0] slot_mask;

      if (color_queue[lane].size() == 0) begin
        fail($sformatf("lane %0d wrote color at %08h with no changed row to write", lane, address));
        return;
      end
      beat = color_queue[lane].pop_front();
      if (beat.read_number >= returned) begin
        fail($sformatf("lane %0d wrote color of row %0d of tile %04h before its read data arrived", lane,
                       beat.row, beat.tile));
      end
      for (int p = 0; p < 8; p++) begin
        slot_mask[2*p+:2] = {2{beat.mask[p]}};
      end
      if (address !== beat.color_address || mask !== beat.mask || (slots & slot_mask) !== beat.slots) begin
        fail($sformatf("lane %0d color beat address %08h mask %02h slots %04h, expected %08h %02h %04h", lane,
                       address, mask, slots & slot_mask, beat.color_address, beat.mask, beat.slots));
      end
      if (data !== {8{pass_descriptor.clear_color}}) begin
        fail($sformatf("lane %0d color data is not eight copies of the clear color %016h", lane,
                       pass_descriptor.clear_color));
      end
      if (stride !== pass_descriptor.slot_stride) begin
        fail($sformatf("lane %0d color stride %04h, expected %04h", lane, stride, pass_descriptor.slot_stride));
      end
      if (format_64 !== pass_descriptor.format_64) begin
        fail($sformatf("lane %0d color format %b, expected %b", lane, format_64, pass_descriptor.format_64));
      end
      for (int p = 0; p < 8; p++) begin
        if (mask[p]) begin
          actual.write_color(pixel_address(pass_descriptor, address, p, slots[2*p+:2]), data[64*p+:64],
                             pass_descriptor.format_64);
        end
      end
      pixels += $countones(mask);
      color_accepted[lane] = beat.read_number;
      if (first_color < 0) begin
        first_color = cycle;
      end
      last_color = cycle;
      window[beat.tile].colors_left--;
      finish_if_done(beat.tile);
    endfunction

    function void finish_if_done(input int tile);
      if (window[tile].writebacks_left == 0 && window[tile].colors_left == 0 && window[tile].open) begin
        window[tile].open = 1'b0;
        window[tile].finish = cycle;
        tiles_finished++;
        last_beat = cycle;
        foreach (open_tiles[i]) begin
          if (open_tiles[i] == tile) begin
            open_tiles.delete(i);
            break;
          end
        end
      end
    endfunction

    function int reads_in_flight();
      int count;

      count = 0;
      for (int lane = 0; lane < 4; lane++) begin
        count += writeback_queue[lane].size();
      end
      return count;
    endfunction

    // TRACKER VIEW OF A TILE AT A GIVEN CYCLE
    function bit under_elimination(input int tile, input longint at);
      return window.exists(tile) && window[tile].start <= at && (window[tile].open || window[tile].finish >= at);
    endfunction

    // No lane can hold the tile: not in the pass, or finished 16 or more cycles before
    function bit surely_clean(input int tile, input longint at);
      if (!pass_open || tile[15:14] != pass_target || at < pass_start) begin
        return 1'b1;
      end
      if (pending.exists(tile & 16'h3fff)) begin
        return 1'b0;
      end
      if (window.exists(tile) && window[tile].start >= pass_start) begin
        if (window[tile].start > at) begin
          return 1'b0;
        end
        return !window[tile].open && window[tile].finish + 16 <= at;
      end
      return 1'b1;
    endfunction

    // DRAW EVENTS
    function void allocate_accepted(input int tile, input longint transfer);
      if (window.exists(tile) && window[tile].start <= cycle &&
          (window[tile].open || window[tile].finish >= transfer)) begin
        fail($sformatf("allocate for tile %04h transferred in cycle %0d was accepted, but the tile was read in cycle %0d and finished in cycle %0d",
                       tile, transfer, window[tile].start, window[tile].finish));
      end
      if (window.exists(tile) && !window[tile].open && window[tile].finish < transfer &&
          window[tile].finish + 16 >= transfer) begin
        late_accepts++;
      end
      if (!pending_writes.exists(tile)) begin
        pending_writes[tile] = 0;
      end
      pending_writes[tile]++;
      draws_seen = 1'b1;
    endfunction

    function void retired(input int tile, input longint at);
      pending_writes[tile]--;
      last_retire[tile] = at;
    endfunction

    // One draw write as the color cache sees it, applied to both images
    function void draw_write(input int tile, inout longint unsigned state);
      descriptor_t d;
      int t;
      int r;
      logic [127:0] beat;
      logic [31:0] address;
      logic [63:0] value;

      if (window.exists(tile) && window[tile].open) begin
        fail($sformatf("draw write to tile %04h landed between the eliminator's read in cycle %0d and its last beat",
                       tile, window[tile].start));
      end
      if (!pass_open || tile[15:14] != pass_target) begin
        return;
      end
      d = pass_descriptor;
      t = tile & 16'h3fff;
      r = pick(state, 8);
      beat = random_beat(state, 40);
      address = fmask_address(d, t, r);
      actual.write_beat(address, beat);
      expected.write_beat(address, beat);
      for (int i = 0; i < 2; i++) begin
        address = pixel_address(d, color_address(d, t, pick(state, 8)), pick(state, 8), 2'(pick(state, 4)));
        value = {next_random(state), next_random(state)};
        actual.write_color(address, value, d.format_64);
        expected.write_color(address, value, d.format_64);
      end
    endfunction

    // A tile for the draw pipeline
    function int pick_tile(inout longint unsigned state);
      int roll;
      int lane;
      int index;
      descriptor_t d;

      roll = pick(state, 100);
      if (pass_open) begin
        if (roll < draw_open_pct && open_tiles.size() > 0) begin
          return open_tiles[pick(state, open_tiles.size())];
        end
        roll -= draw_open_pct;
        if (roll < draw_next_pct) begin
          lane = pick(state, 4);
          while (lane_order[lane].size() > 0 && !pending.exists(lane_order[lane][0])) begin
            void'(lane_order[lane].pop_front());
          end
          if (lane_order[lane].size() > 0) begin
            index = pick(state, 3);
            index = (index < lane_order[lane].size()) ? index : 0;
            return tile_address(pass_target, lane_order[lane][index]);
          end
        end
        roll -= draw_next_pct;
        if (roll >= draw_other_pct) begin
          d = pass_descriptor;
          return tile_address(pass_target, pick(state, tiles_across(d.height) > 0 ? tiles_across(d.height) : 1) * 128 +
                                           pick(state, tiles_across(d.width) > 0 ? tiles_across(d.width) : 1));
        end
      end
      return int'(next_random(state) & 32'hffff);
    endfunction
  endclass

  fce_tb_board board;

endpackage
