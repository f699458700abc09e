`timescale 1ns/1ps
module registers_w1c_tb;

  localparam logic [9:0] INDEX_CTRL = 10'd1;
  localparam logic [9:0] INDEX_STATUS = 10'd2;
  localparam logic [9:0] INDEX_ERROR = 10'd3;
  localparam int ERROR_BITS = 4;
  localparam int EVENT_LIMIT = 12;       // edges from a stimulus to its bit
  localparam int HANDSHAKE_LIMIT = 20;
  localparam int CORE_RESET_CYCLES = 10;
  localparam int SETTLE_CYCLES = 12;
  localparam int LEAD_CYCLES = 4;

  // CLOCK
  logic clk = 1'b0;
  always #1.0 clk = ~clk;

  // PORTS
  logic        rst_n = 1'b0;
  logic        core_in_reset = 1'b0;
  logic        write_valid = 1'b0;
  logic [9:0]  write_index = '0;
  logic [31:0] write_data = '0;
  logic [9:0]  read_index = INDEX_ERROR;
  logic [31:0] read_data;
  logic        ctrl_error = 1'b0;
  logic        start_request;
  logic        start_ack;
  logic [2:0]  start_ack_delay = '0;
  logic        snapshot_request = 1'b0;
  logic        snapshot_ack;
  logic        snapshot_start_refused = 1'b0;
  logic        snapshot_pw_error = 1'b0;
  logic        launch_rst_n;

  // The launch reset follows the reset by one edge, as the reset block's flop
  always @(posedge clk) begin
    launch_rst_n <= rst_n;
  end

  top_registers dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .launch_rst_n           (launch_rst_n),
    .scan_en                (1'b0),
    .core_in_reset          (core_in_reset),
    .write_valid            (write_valid),
    .write_strobe           (write_valid),
    .write_index            (write_index),
    .write_data             (write_data),
    .read_index             (read_index),
    .read_data              (read_data),
    .ctrl_error             (ctrl_error),
    .start_request          (start_request),
    .start_ack              (start_ack),
    .held_target            (),
    .held_clear_color       (),
    .held_fmask_base        (),
    .held_color_base        (),
    .held_slot_stride       (),
    .held_width             (),
    .held_height            (),
    .held_format            (),
    .snapshot_request       (snapshot_request),
    .snapshot_ack           (snapshot_ack),
    .snapshot_running       (1'b0),
    .snapshot_target        (2'd0),
    .snapshot_taken         (1'b0),
    .snapshot_start_refused (snapshot_start_refused),
    .snapshot_pw_error      (snapshot_pw_error),
    .snapshot_tiles         (32'd0),
    .snapshot_pixels        (32'd0),
    .snapshot_cycles        (32'd0),
    .snapshot_refused       (32'd0)
  );

  // The core answers every START request, in reset too, as a four-phase receiver does
  always @(posedge clk) begin
    start_ack_delay <= {start_ack_delay[1:0], start_request};
  end

  assign start_ack = start_ack_delay[2];

  // ERROR AFTER EVERY EDGE
  // Read in the active region of each edge, before the edge's own updates,
  // so error_after[e] is what ERROR holds between edges e and e + 1.
  int unsigned edge_count = 0;
  logic [ERROR_BITS-1:0] error_after [int unsigned];

  always @(posedge clk) begin
    error_after[edge_count] = read_data[ERROR_BITS-1:0];
    edge_count++;
  end

  // CHECKS
  int passed = 0;
  int failed = 0;

  function automatic string bit_name(input int bit_index);
    case (bit_index)
      0: return "START_REFUSED";
      1: return "START_DROPPED";
      2: return "PW_PROTOCOL";
      default: return "CTRL_IN_RESET";
    endcase
  endfunction

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("UNIT FAIL %s", what);
    end
  endfunction

  // STIMULUS
  // Every task starts and ends just after a falling edge.
  task automatic to_edge(input int unsigned edge_number);
    if (edge_count > edge_number) begin
      $fatal(1, "UNIT FAIL schedule: edge %0d already passed at edge %0d", edge_number, edge_count);
    end
    while (edge_count < edge_number) begin
      @(negedge clk);
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic fabric_reset();
    rst_n = 1'b0;
    core_in_reset = 1'b0;
    idle(6);
    rst_n = 1'b1;
    idle(4);
  endtask

  task automatic write_register(input logic [9:0] index, input logic [31:0] data);
    write_valid = 1'b1;
    write_index = index;
    write_data = data;
    idle(1);
    write_valid = 1'b0;
    write_index = '0;
    write_data = '0;
  endtask

  // Away from both edges, so the sampling at the rising edge always sees ERROR
  task automatic read_register(input logic [9:0] index, output logic [31:0] data);
    #0.25;
    read_index = index;
    #0.25;
    data = read_data;
    read_index = INDEX_ERROR;
    @(negedge clk);
  endtask

  task automatic snapshot(input logic start_refused, input logic pw_error);
    int cycles = 0;

    snapshot_start_refused = start_refused;
    snapshot_pw_error = pw_error;
    snapshot_request = 1'b1;
    while (!snapshot_ack && cycles < HANDSHAKE_LIMIT) begin
      idle(1);
      cycles++;
    end
    check(snapshot_ack, "snapshot: no acknowledge");
    snapshot_request = 1'b0;
    while (snapshot_ack && cycles < 2 * HANDSHAKE_LIMIT) begin
      idle(1);
      cycles++;
    end
    check(!snapshot_ack, "snapshot: acknowledge stays high");
    snapshot_start_refused = 1'b0;
    snapshot_pw_error = 1'b0;
  endtask

  task automatic core_reset();
    core_in_reset = 1'b1;
    idle(CORE_RESET_CYCLES);
    core_in_reset = 1'b0;
  endtask

  // START_DROPPED needs BUSY to read 1 when the flag rises. After a fabric
  // reset it does until the first snapshot, and after that a START opens a
  // handshake.
  task automatic prepare_event(input int bit_index);
    logic [31:0] status;

    if (bit_index == 1) begin
      read_register(INDEX_STATUS, status);
      if (!status[0]) begin
        write_register(INDEX_CTRL, 32'h1);
        idle(1);
        read_register(INDEX_STATUS, status);
      end
      check(status[0], $sformatf("%s: BUSY reads 0 before the core reset", bit_name(bit_index)));
    end
  endtask

  task automatic fire_event(input int bit_index);
    case (bit_index)
      0: snapshot(1'b1, 1'b0);
      1: core_reset();
      2: snapshot(1'b0, 1'b1);
      default: begin
        ctrl_error = 1'b1;
        idle(1);
        ctrl_error = 1'b0;
      end
    endcase
  endtask

  // First edge within the limit after which ERROR shows the bit set, or -1
  function automatic int first_edge_set(input int bit_index, input int unsigned from_edge);
    for (int unsigned e = from_edge; e < from_edge + EVENT_LIMIT; e++) begin
      if (error_after.exists(e) && error_after[e][bit_index]) begin
        return e;
      end
    end
    return -1;
  endfunction

  function automatic int first_edge_clear(input int bit_index, input int unsigned from_edge);
    for (int unsigned e = from_edge; e < from_edge + EVENT_LIMIT; e++) begin
      if (error_after.exists(e) && !error_after[e][bit_index]) begin
        return e;
      end
    end
    return -1;
  endfunction

  // The rule under test: sticky, cleared by writing 1, and an event on the
  // edge of the clearing write wins.
  function automatic logic expected_bit(input logic start_value, input int unsigned from_edge,
                                        input int unsigned edge_number, input int unsigned event_edge,
                                        input int unsigned clear_edge);
    logic value = start_value;
    for (int unsigned e = from_edge; e <= edge_number; e++) begin
      if (e == clear_edge) begin
        value = 1'b0;
      end
      if (e == event_edge) begin
        value = 1'b1;
      end
    end
    return value;
  endfunction

  // ONE BIT
  task automatic test_bit(input int bit_index);
    string name = bit_name(bit_index);
    logic [ERROR_BITS-1:0] mask = ERROR_BITS'(1) << bit_index;
    int unsigned stimulus_edge;
    int event_edge;
    int clear_edge;
    int event_latency;
    int write_latency;
    logic [31:0] error_value;

    // Event with no clear
    fabric_reset();
    prepare_event(bit_index);
    stimulus_edge = edge_count;
    fire_event(bit_index);
    idle(SETTLE_CYCLES);
    event_edge = first_edge_set(bit_index, stimulus_edge);
    check(event_edge >= 0, $sformatf("%s: event with no clear leaves the bit clear", name));
    read_register(INDEX_ERROR, error_value);
    check(error_value == 32'(mask), $sformatf("%s: ERROR reads %h after the event, not %h", name, error_value, mask));

    // Writes of 0 to the bit and 1 to every other bit
    write_register(INDEX_ERROR, 32'(~mask));
    write_register(INDEX_ERROR, 32'h0);
    idle(2);
    read_register(INDEX_ERROR, error_value);
    check(error_value == 32'(mask), $sformatf("%s: ERROR reads %h after writes of 0 to the bit, not %h", name, error_value, mask));

    // Clear with no event
    stimulus_edge = edge_count;
    write_register(INDEX_ERROR, 32'(mask));
    idle(SETTLE_CYCLES);
    clear_edge = first_edge_clear(bit_index, stimulus_edge);
    write_latency = clear_edge - int'(stimulus_edge);
    check(clear_edge >= 0, $sformatf("%s: a write of 1 with no event does not clear the bit", name));
    read_register(INDEX_ERROR, error_value);
    check(error_value == 32'h0, $sformatf("%s: ERROR reads %h after the clear, not 0", name, error_value));

    // Edge of the event from a clear bit, in the state of the later runs
    prepare_event(bit_index);
    stimulus_edge = edge_count;
    fire_event(bit_index);
    idle(SETTLE_CYCLES);
    event_edge = first_edge_set(bit_index, stimulus_edge);
    event_latency = event_edge - int'(stimulus_edge);
    check(event_edge >= 0, $sformatf("%s: second event with no clear leaves the bit clear", name));
    if (event_edge < 0 || clear_edge < 0) begin
      return;
    end
    $display("UNIT %s: bit set %0d edge(s) after its stimulus, cleared %0d edge(s) after its write", name, event_latency, write_latency);

    // Clearing write one edge before, on, and one edge after the event
    for (int offset = -1; offset <= 1; offset++) begin
      int unsigned base_edge;
      int unsigned event_at;
      int unsigned clear_at;
      logic [ERROR_BITS-1:0] expected;
      logic [ERROR_BITS-1:0] mismatch_value;
      logic [ERROR_BITS-1:0] mismatch_expected;
      int mismatch_edge;

      fabric_reset();
      prepare_event(bit_index);
      fire_event(bit_index);
      idle(SETTLE_CYCLES);
      prepare_event(bit_index);
      read_register(INDEX_ERROR, error_value);
      check(error_value == 32'(mask), $sformatf("%s, offset %0d: bit not set before the clearing write", name, offset));

      base_edge = edge_count + LEAD_CYCLES;
      event_at = base_edge + event_latency;
      clear_at = event_at + offset;
      fork
        begin
          to_edge(base_edge);
          fire_event(bit_index);
        end
        begin
          to_edge(clear_at - write_latency);
          write_register(INDEX_ERROR, 32'(mask));
        end
      join
      idle(SETTLE_CYCLES);

      mismatch_edge = -1;
      for (int unsigned e = base_edge - 1; e < edge_count; e++) begin
        expected = expected_bit(1'b1, base_edge - 1, e, event_at, clear_at) ? mask : '0;
        if (error_after[e] !== expected && mismatch_edge < 0) begin
          mismatch_edge = e;
          mismatch_value = error_after[e];
          mismatch_expected = expected;
        end
      end
      check(mismatch_edge < 0, $sformatf("%s, clear %0d edge(s) from the event: ERROR reads %h after edge %0d, not %h (event at edge %0d, clear at %0d)",
                                         name, offset, mismatch_value, mismatch_edge, mismatch_expected, event_at, clear_at));
      read_register(INDEX_ERROR, error_value);
      $display("UNIT %s: clear %2d edge(s) from the event, bit reads %0d", name, offset, error_value[bit_index]);
    end
  endtask

  // RUN
  initial begin
    for (int bit_index = 0; bit_index < ERROR_BITS; bit_index++) begin
      test_bit(bit_index);
    end
    if (failed == 0) begin
      $display("UNIT PASS");
    end
    $display("W1C checks: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20000;
    $error("UNIT FAIL time-out");
    $finish;
  end

endmodule
