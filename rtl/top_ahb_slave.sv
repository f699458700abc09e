// AHB-Lite slave with one wait state and registered responses.
module top_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_pin_n,       // fabric_rst_n itself
  input  logic        core_in_reset,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // REGISTER BANK
  output logic        write_valid,
  output logic        write_strobe,      // write_valid without the reset
  output logic [9:0]  write_index,       // word address
  output logic [31:0] write_data,
  output logic [9:0]  read_index,
  input  logic [31:0] read_data,
  output logic        ctrl_error
);

  localparam logic [9:0] CTRL_INDEX = 10'h001;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_WAIT,
    PHASE_DATA,
    PHASE_CATCH,
    PHASE_HOLD,
    PHASE_RESUME
  } phase_t;

  // ADDRESS PHASE CAPTURE
  logic        address_hwrite;
  logic [9:0]  address_index;
  logic [31:0] data_hwdata;

  always_ff @(posedge clk) begin
    address_hwrite <= ahb_hwrite;
    address_index <= ahb_haddr[11:2];
    data_hwdata <= ahb_hwdata;
  end

  // Bytes within a word and SEQ against NONSEQ make no difference here
  // verilator lint_off UNUSEDSIGNAL
  logic unused_address_bits;
  assign unused_address_bits = ^{ahb_haddr[1:0], ahb_htrans[0]};
  // verilator lint_on UNUSEDSIGNAL

  // ADDRESS PHASE DECODE
  // The wait state and the first ERROR cycle are decided here, straight from
  // the bus, because both must show in the cycle after the address phase.
  logic transfer;
  logic transfer_error;

  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign transfer_error = transfer & ahb_hwrite & (ahb_haddr[11:2] == CTRL_INDEX) & core_in_reset;

  // DATA PHASE
  phase_t     phase;
  logic       ready_q;
  logic       resume;                   // phase is PHASE_RESUME, kept apart for the read path
  logic       hold_write;
  logic [9:0] hold_index;
  logic       hold_error;
  logic       current_write;
  logic [9:0] current_index;
  logic       data_write;
  logic [9:0] data_index;

  assign current_write = resume ? hold_write : address_hwrite;
  assign current_index = resume ? hold_index : address_index;
  assign hold_error = hold_write & (hold_index == CTRL_INDEX) & core_in_reset;

  // A transfer caught in the synchronizer's two cycles is parked in the hold
  // registers with HREADYOUT low and decoded once the reset has ended. Any
  // other phase met by the reset is abandoned with HREADYOUT high. A hold
  // found in reset was met by a new reset, because a caught transfer sees
  // the reset end within one cycle, so it is abandoned too.
  always_ff @(posedge clk) begin
    resume <= rst_n & (phase == PHASE_HOLD);
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_CATCH) begin
      hold_write <= address_hwrite;
      hold_index <= address_index;
      phase <= PHASE_HOLD;
    end else if (!rst_n && transfer) begin
      // HTRANS is IDLE while fabric_rst_n (HRESETn) is low, so this is after its rise
      ready_q <= 1'b0;
      ahb_hresp <= 1'b0;
      phase <= PHASE_CATCH;
    end else if (!rst_n) begin
      ready_q <= 1'b1;
      ahb_hresp <= 1'b0;
      phase <= PHASE_IDLE;
    end else if (phase == PHASE_HOLD) begin
      ahb_hresp <= hold_error;
      phase <= PHASE_RESUME;
    end else if ((phase == PHASE_WAIT) || (phase == PHASE_RESUME)) begin
      ready_q <= 1'b1;
      data_write <= current_write & !ahb_hresp;
      data_index <= current_index;
      phase <= PHASE_DATA;
    end else if (transfer) begin
      ready_q <= 1'b0;
      ahb_hresp <= transfer_error;
      phase <= PHASE_WAIT;
    end else begin
      ready_q <= 1'b1;
      ahb_hresp <= 1'b0;
      phase <= PHASE_IDLE;
    end
  end

  // HREADYOUT is high from the fall of the pin itself, which AHB-Lite lets
  // come at any time, and the register's low output shows only for a
  // transfer held after the rise
  assign ahb_hreadyout = ready_q | !reset_pin_n;

  // READ DATA
  assign read_index = current_index;

  always_ff @(posedge clk) begin
    ahb_hrdata <= read_data;
  end

  // REGISTER WRITE
  assign write_strobe = (phase == PHASE_DATA) & data_write;
  assign write_valid = write_strobe & rst_n;
  assign write_index = data_index;
  assign write_data = data_hwdata;
  assign ctrl_error = ((phase == PHASE_WAIT) | (phase == PHASE_RESUME)) & ahb_hresp;

endmodule
