module fce_tb_draw (
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        pw_valid,
  input  logic        pw_ready,
  output logic [23:0] pw_data,
  input  logic        pw_resp_valid,
  input  logic        pw_resp_busy
);

  import fce_ref_pkg::*;
  import fce_tb_pkg::*;

  typedef struct {
    longint sequence_number;            // draw order, -1 for a directed command
    bit     allocate;
    int     id;
    int     tile;
    longint not_before;
    int     hold;
    longint transfer;
    longint write_due;
    longint retire_due;
    bit     written;
    bit     doomed;                     // already queued again behind an older refusal
    int     expect_busy;                // answer a directed case requires, -1 for the rules alone
    bit     retire_behind;              // a retire of the same id was transferred before the answer
    int     retire_tile;
    longint retire_transfer;
  } op_t;

  op_t script[$];                       // directed allocates in draw order
  op_t commands[$];                     // directed raw allocates and retires
  op_t replay[$];
  op_t waiting[$];
  op_t active[$];
  int free_ids[$];
  longint next_sequence;
  longint last_accepted;
  longint unsigned state;
  bit reset_seen;
  int reset_edges;
  int release_edges;
  bit ready_seen;
  longint ready_cycle;                  // first cycle with pw_ready high after reset
  int accepted;
  int refused;
  int answers;
  longint first_transfer;               // first transfer after reset
  int early_retires;                    // retires transferred before the answer to their own allocate
  longint early_gap;                    // cycles from that allocate to the last such retire

  bit driving;
  op_t driven;
  logic valid_next;
  logic [23:0] data_next;

  initial begin
    reset_seen = 1'b0;
    reset_edges = 0;
    ready_seen = 1'b0;
    driving = 1'b0;
    valid_next = 1'b0;
    data_next = '0;
    pw_valid = 1'b0;
    pw_data = '0;
    accepted = 0;
    refused = 0;
    answers = 0;
    early_retires = 0;
    early_gap = 0;
  end

  // DIRECTED TRAFFIC
  function automatic void push_draw(input int tile, input longint not_before, input int hold);
    op_t op;

    op = '{sequence_number: 0, allocate: 1'b1, id: -1, tile: tile, not_before: not_before, hold: hold,
           transfer: 0, write_due: 0, retire_due: 0, written: 1'b0, doomed: 1'b0, expect_busy: -1,
           retire_behind: 1'b0, retire_tile: 0, retire_transfer: 0};
    script.push_back(op);
  endfunction

  function automatic void push_command(input bit allocate, input int id, input int tile, input longint not_before,
                                       input int expect_busy = -1);
    op_t op;

    op = '{sequence_number: -1, allocate: allocate, id: id, tile: tile, not_before: not_before, hold: 0,
           transfer: 0, write_due: 0, retire_due: 0, written: 1'b0, doomed: 1'b0, expect_busy: expect_busy,
           retire_behind: 1'b0, retire_tile: 0, retire_transfer: 0};
    commands.push_back(op);
  endfunction

  // The pool of ids follows TRACKER_ENTRIES once the ID register is read
  function automatic void take_ids();
    free_ids.delete();
    for (int id = 0; id < draw_ids; id++) begin
      free_ids.push_back(id);
    end
  endfunction

  function automatic bit quiet();
    return script.size() == 0 && commands.size() == 0 && replay.size() == 0 && waiting.size() == 0 &&
           active.size() == 0 && !driving;
  endfunction

  function automatic void insert_replay(input op_t op);
    int index;

    op.doomed = 1'b0;
    index = replay.size();
    foreach (replay[i]) begin
      if (replay[i].sequence_number > op.sequence_number) begin
        index = i;
        break;
      end
    end
    replay.insert(index, op);
  endfunction

  function automatic void start_op(input op_t op);
    op.transfer = 0;
    op.doomed = 1'b0;
    if (op.sequence_number >= 0 && op.id < 0) begin
      op.sequence_number = next_sequence++;
      op.id = free_ids[pick(state, free_ids.size())];
      foreach (free_ids[i]) begin
        if (free_ids[i] == op.id) begin
          free_ids.delete(i);
          break;
        end
      end
    end
    driven = op;
    driving = 1'b1;
    valid_next = 1'b1;
    data_next = {op.allocate, 7'(op.id), 16'(op.tile)};
  endfunction

  function automatic void apply_retire(input int id, input int tile, input longint transfer);
    if (board.tracker.apply_retire(id)) begin
      board.error_expected[2] = 1'b1;
    end else begin
      board.retired(tile, transfer);
    end
  endfunction

  // ANSWER TO THE OLDEST ALLOCATE
  function automatic void answer(input op_t op, input bit busy);
    answer_t rule;
    bit bad;
    string what;

    rule = board.tracker.expect_allocate(op.id, board.under_elimination(op.tile, op.transfer),
                                         board.surely_clean(op.tile, op.transfer));
    bad = board.tracker.bad_allocate(op.id);
    what = $sformatf("allocate id %0d tile %04h transferred in cycle %0d", op.id, op.tile, op.transfer);
    if (rule == ANSWER_FREE && busy) begin
      fail($sformatf("%s was refused; %s", what, bad ? "a bad id is answered not busy" :
                     "no replay was open and no lane could hold the tile"));
    end
    if (rule == ANSWER_BUSY && !busy) begin
      fail($sformatf("%s was accepted; %s", what, board.tracker.replay_id >= 0 ?
                     $sformatf("id %0d was refused before it and not yet allocated again", board.tracker.replay_id) :
                     "the tile was under elimination"));
    end
    if (op.expect_busy >= 0 && busy != op.expect_busy[0]) begin
      fail($sformatf("%s was answered %s in a directed case that requires %s", what, busy ? "busy" : "free",
                     op.expect_busy[0] ? "busy" : "free"));
    end
    if (verbose) begin
      $display("cycle %0d: draw %0d id %0d tile %04h from cycle %0d answered %s (rule %s, replay id %0d)", cycle,
               op.sequence_number, op.id, op.tile, op.transfer, busy ? "busy" : "free", rule.name(),
               board.tracker.replay_id);
    end
    board.tracker.apply_allocate(op.id, busy);
    answers++;
    if (bad) begin
      board.error_expected[2] = 1'b1;
      return;
    end
    if (busy) begin
      refused++;
      if (op.sequence_number >= 0 && !op.doomed) begin
        op.doomed = 1'b0;
        insert_replay(op);

        // Later allocates in flight will be refused too, so they are queued again now, in order.
        foreach (waiting[i]) begin
          if (waiting[i].sequence_number > op.sequence_number && !waiting[i].doomed) begin
            waiting[i].doomed = 1'b1;
            insert_replay(waiting[i]);
          end
        end
      end
      return;
    end
    accepted++;
    if (op.doomed) begin
      foreach (replay[i]) begin
        if (replay[i].sequence_number == op.sequence_number) begin
          replay.delete(i);
          break;
        end
      end
    end
    board.allocate_accepted(op.tile, op.transfer);
    if (op.sequence_number >= 0) begin
      if (op.sequence_number <= last_accepted) begin
        fail($sformatf("%s was accepted after draw %0d, which it follows in draw order", what, last_accepted));
      end
      last_accepted = op.sequence_number;
    end
    op.write_due = cycle + 1 + pick(state, op.hold + 1);
    op.retire_due = op.write_due + 1 + pick(state, op.hold + 1);
    op.written = 1'b0;
    if (op.sequence_number >= 0) begin
      active.push_back(op);
    end
  endfunction

  always @(posedge core_clk) begin
    op_t op;
    int index;
    bit want_retire;
    bit want_allocate;

    if (!core_rst_n) begin
      if (reset_edges >= reset_limit() && (pw_ready !== 1'b0 || pw_resp_valid !== 1'b0)) begin
        fail("pw_ready or pw_resp_valid is high or unknown in core reset");
      end
      reset_edges++;
      release_edges = 0;
      reset_seen = 1'b1;
      ready_seen = 1'b0;
      script.delete();
      replay.delete();
      waiting.delete();
      active.delete();
      free_ids.delete();
      for (int id = 0; id < draw_ids; id++) begin
        free_ids.push_back(id);
      end
      next_sequence = 0;
      last_accepted = -1;
      accepted = 0;
      refused = 0;
      answers = 0;
      first_transfer = -1;
      driving = 1'b0;
      valid_next = 1'b0;
      state = seed ^ 64'h7f4a_7c15_9e37_79b9;
    end else if (reset_seen) begin
      reset_edges = 0;
      if (release_edges < RELEASE_EDGES) begin
        release_edges++;
        if (pw_ready !== 1'b0 || pw_resp_valid !== 1'b0) begin
          fail($sformatf("pw_ready or pw_resp_valid is high %0d cycles after core reset", release_edges));
        end
      end

      // READY AND ANSWER TIMING
      if ($isunknown({pw_ready, pw_resp_valid})) begin
        fail("pw_ready or pw_resp_valid is unknown");
      end
      if (pw_ready) begin
        if (!ready_seen) begin
          ready_cycle = cycle;
        end
        ready_seen = 1'b1;
      end else if (ready_seen) begin
        fail("pw_ready fell out of reset");
      end
      // TRANSFER OF THE DRIVEN COMMAND
      if (pw_valid && pw_ready) begin
        if (first_transfer < 0) begin
          first_transfer = cycle;
        end
        op = driven;
        op.transfer = cycle;
        driving = 1'b0;
        valid_next = 1'b0;
        if (op.allocate) begin
          waiting.push_back(op);
        end else begin
          // The tracker judges a retire after every allocate transferred
          // before it, so one that overtakes the answer to its own id's
          // allocate is applied with that answer.
          index = -1;
          foreach (waiting[i]) begin
            if (waiting[i].id == op.id) begin
              index = i;
            end
          end
          if (index >= 0) begin
            waiting[index].retire_behind = 1'b1;
            waiting[index].retire_tile = op.tile;
            waiting[index].retire_transfer = cycle;
            early_retires++;
            early_gap = cycle - waiting[index].transfer;
          end else begin
            apply_retire(op.id, op.tile, cycle);
          end
          if (op.sequence_number >= 0) begin
            free_ids.push_back(op.id);
          end
        end
      end

      // ANSWERS
      if (waiting.size() > 0 && waiting[0].transfer + 2 < cycle) begin
        fail($sformatf("allocate id %0d transferred in cycle %0d got no answer two cycles later", waiting[0].id,
                       waiting[0].transfer));
        op = waiting.pop_front();
        if (op.sequence_number >= 0) begin
          insert_replay(op);
        end
        if (op.retire_behind) begin
          apply_retire(op.id, op.retire_tile, op.retire_transfer);
        end
      end
      if (pw_resp_valid) begin
        if (waiting.size() == 0 || waiting[0].transfer + 2 != cycle) begin
          fail("pw_resp_valid with no allocate transferred two cycles before");
        end else begin
          op = waiting.pop_front();
          answer(op, pw_resp_busy);
          if (op.retire_behind) begin
            apply_retire(op.id, op.retire_tile, op.retire_transfer);
          end
        end
      end

      // DRAW WRITES
      foreach (active[i]) begin
        if (!active[i].written && active[i].write_due <= cycle) begin
          board.draw_write(active[i].tile, state);
          active[i].written = 1'b1;
        end
      end

      // NEXT COMMAND
      if (!driving) begin
        index = -1;
        foreach (active[i]) begin
          if (active[i].written && active[i].retire_due <= cycle) begin
            index = i;
            break;
          end
        end
        want_retire = index >= 0;
        want_allocate = replay.size() > 0 || (script.size() > 0 && script[0].not_before <= cycle + 1) ||
                        (draw_enable && free_ids.size() > 0 && chance(state, draw_rate_pct));
        if (commands.size() > 0 && commands[0].not_before <= cycle + 1) begin
          start_op(commands.pop_front());
        end else if (want_retire && (!want_allocate || chance(state, 50))) begin
          op = active[index];
          active.delete(index);
          op.allocate = 1'b0;
          start_op(op);
        end else if (replay.size() > 0) begin
          start_op(replay.pop_front());
        end else if (script.size() > 0 && script[0].not_before <= cycle + 1) begin
          if (free_ids.size() > 0) begin
            start_op(script.pop_front());
          end
        end else if (want_allocate) begin
          op = '{sequence_number: 0, allocate: 1'b1, id: -1, tile: board.pick_tile(state), not_before: 0,
                 hold: draw_hold_max, transfer: 0, write_due: 0, retire_due: 0, written: 1'b0, doomed: 1'b0,
                 expect_busy: -1, retire_behind: 1'b0, retire_tile: 0, retire_transfer: 0};
          start_op(op);
        end
      end
    end
  end

  always @(negedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pw_valid <= 1'b0;
    end else begin
      pw_valid <= valid_next;
      pw_data <= data_next;
    end
  end

endmodule
