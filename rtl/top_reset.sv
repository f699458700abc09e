// Reset synchronizers, core reset distribution and the core-in-reset flag.
module top_reset (
  input  logic       core_clk,
  input  logic       fabric_clk,
  input  logic       core_rst_n,
  input  logic       fabric_rst_n,
  input  logic       test_mode,
  output logic [3:0] lane_rst_n,
  output logic       order_rst_n,
  output logic       core_logic_rst_n,
  output logic       fabric_logic_rst_n,
  output logic       core_launch_rst_n,
  output logic       fabric_launch_rst_n,
  output logic       core_in_reset
);

  // CORE RESET
  logic       core_sync_rst_n;
  logic       core_stage;
  logic [1:0] core_late;

  rst_sync u_core_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_sync_rst_n)
  );

  // Depths in core edges after the synchronizer: the partitions' rst_n pins
  // at 2, their input registers at 3, and the top's late copy at 3. The top's
  // logic also takes the synchronizer output, so it enters reset at once and
  // leaves it on the same edge as the partitions' logic.
  always_ff @(posedge core_clk) begin
    core_stage <= core_sync_rst_n;
    lane_rst_n <= {4{core_stage}};
    order_rst_n <= core_stage;
    core_late <= {core_late[0], core_stage};
  end

  assign core_logic_rst_n = core_sync_rst_n & core_late[1];

  // FABRIC RESET
  rst_sync u_fabric_sync (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_logic_rst_n)
  );

  // LAUNCH RESETS
  // The synchronizer outputs fall asynchronously. Registers that launch a
  // clock crossing, its request and its data alike, take the reset from a
  // flop of their own clock instead, so that they all see it on one edge.
  always_ff @(posedge core_clk) begin
    core_launch_rst_n <= core_logic_rst_n;
  end

  always_ff @(posedge fabric_clk) begin
    fabric_launch_rst_n <= fabric_logic_rst_n;
  end

  // CORE-IN-RESET FLAG
  // The flag is cleared from the core's first reset stage rather than from
  // the pin. The pin's budget counts from the core clock's arrival, which
  // would leave its path into the fabric no room within the one-period bound
  // of a crossing; a register of the core starts that path at its clock.
  logic core_reset_fabric_n;
  logic core_running_fabric;

  rst_sync u_core_flag_sync (
    .clk       (fabric_clk),
    .rst_in_n  (core_stage),
    .test_mode (test_mode),
    .rst_out_n (core_reset_fabric_n)
  );

  // One more synchronizer gives a single flop that every fabric user reads
  bit_sync u_core_flag (
    .clk      (fabric_clk),
    .data_in  (core_reset_fabric_n),
    .data_out (core_running_fabric)
  );

  assign core_in_reset = !core_running_fabric;

endmodule
