module b1_top_delta (
  // fabric reset and AHB-Lite slave registers, each by its inverted output
  input  logic       test_mode,
  input  logic       fabric_rst_n,
  input  logic       fabric_stage_n,        // u_reset.u_fabric_sync.stage[1]
  input  logic [2:0] phase_n,
  input  logic       data_write_n,
  input  logic [9:0] data_index_n,
  input  logic [5:0] data_hwdata_n,
  input  logic       resume_n,
  input  logic [9:0] hold_index_n,
  input  logic [9:0] address_index_n,

  // loads of the held and the core descriptor (their clock gates' enables)
  input  logic       start_load,
  input  logic       take_accept,

  // the new registers, by their inverted outputs
  input  logic [3:0] expand_only_n,
  input  logic       held_expand_only_n,
  input  logic       cfg_expand_only_n,

  // bits 1, 8 and 9 of stepping B's read multiplexer
  input  logic [2:0] read_data_b,

  output logic [3:0] expand_only_next,
  output logic       held_expand_only_next,
  output logic       cfg_expand_only_next,
  output logic [2:0] read_data,
  output logic       lane_expand_only
);

  localparam logic [2:0] PHASE_DATA = 3'd2;

  // The decodes are kept apart, so that those which the routed top already
  // has are taken from it rather than built again
  (* keep *) logic       rst_n;
  (* keep *) logic       write_valid;
  (* keep *) logic       descriptor_write;
  (* keep *) logic       format_index;
  (* keep *) logic [9:0] read_index;
  (* keep *) logic       read_descriptor;
  (* keep *) logic       read_format_word;
  (* keep *) logic       read_global;
  (* keep *) logic       read_first_word;
  (* keep *) logic [3:0] read_target;
  logic [9:0] write_index;
  logic [5:0] write_data;
  logic [3:0] expand_only;
  logic       id_read;

  // REGISTER BANK INPUTS
  assign rst_n = test_mode ? fabric_rst_n : !fabric_stage_n;
  assign write_valid = (~phase_n == PHASE_DATA) & !data_write_n & rst_n;
  assign write_index = ~data_index_n;
  assign write_data = ~data_hwdata_n;
  assign descriptor_write = write_valid & (write_index[9:5] == 5'b00010);
  assign format_index = write_index[2:0] == 3'd6;
  assign read_index = !resume_n ? ~hold_index_n : ~address_index_n;
  assign expand_only = ~expand_only_n;

  // EXPAND_ONLY OF EACH TARGET
  for (genvar t = 0; t < 4; t++) begin : g_target
    logic load;

    assign load = descriptor_write & format_index & (write_index[4:3] == 2'(t));
    assign expand_only_next[t] = !rst_n ? 1'b0 : (load ? write_data[1] : expand_only[t]);
    assign read_target[t] = read_index[4:3] == 2'(t);
  end

  // DESCRIPTOR
  assign held_expand_only_next = start_load ? expand_only[write_data[5:4]] : !held_expand_only_n;
  assign cfg_expand_only_next = take_accept ? !held_expand_only_n : !cfg_expand_only_n;
  assign lane_expand_only = !cfg_expand_only_n;

  // READ MULTIPLEXER
  assign read_descriptor = read_index[9:5] == 5'b00010;
  assign read_format_word = read_index[2:0] == 3'd6;
  assign read_global = read_index[9:3] == 7'd0;
  assign read_first_word = read_index[2:0] == 3'd0;
  assign id_read = read_global & read_first_word;
  assign read_data[0] = read_data_b[0] | (read_descriptor & read_format_word & |(read_target & expand_only));
  assign read_data[1] = read_data_b[1] & !id_read;
  assign read_data[2] = read_data_b[2] | id_read;

endmodule
