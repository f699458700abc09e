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
  output logic       core_in_reset
);

  // CORE RESET
  logic       core_sync_rst_n;
  logic [1:0] core_stage;

  rst_sync u_core_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_sync_rst_n)
  );

  // Every destination gets its copy at the same depth, so the partitions
  // and the top's core logic enter and leave reset on one edge.
  always_ff @(posedge core_clk) begin
    core_stage <= {core_stage[0], core_sync_rst_n};
    lane_rst_n <= {4{core_stage[1]}};
    order_rst_n <= core_stage[1];
    core_logic_rst_n <= core_stage[1];
  end

  // FABRIC RESET
  rst_sync u_fabric_sync (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_logic_rst_n)
  );

  // CORE-IN-RESET FLAG
  logic core_reset_fabric_n;
  logic core_running_fabric;

  rst_sync u_core_flag_sync (
    .clk       (fabric_clk),
    .rst_in_n  (core_rst_n),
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
