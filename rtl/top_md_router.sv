// Metadata update router: skid buffer, in-order issue and lane credits.
module top_md_router (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // METADATA PORT
  input  logic         md_valid,
  output logic         md_ready,
  input  logic         md_write,
  input  logic [10:0]  md_addr,
  input  logic [63:0]  md_data,
  output logic         md_rvalid,
  output logic [63:0]  md_rdata,

  // PASS CONTROL
  input  logic         drain,
  input  logic         hold,
  input  logic [1:0]   hold_target,
  output logic         idle,

  // LANES
  output logic [3:0]   lane_md_valid,
  output logic         lane_md_write,
  output logic [8:0]   lane_md_row,
  output logic [63:0]  lane_md_data,
  input  logic [3:0]   lane_md_credit,
  input  logic [3:0]   lane_md_rvalid,
  input  logic [255:0] lane_md_rdata
);

  localparam int REQUEST_BITS = 76;     // {write, addr, data}

  // PORT REGISTERS
  logic                    port_valid;
  logic                    port_ready;
  logic [REQUEST_BITS-1:0] port_request;
  logic                    accepted;

  always_ff @(posedge clk) begin
    port_valid <= md_valid;
    port_ready <= md_ready;
    port_request <= {md_write, md_addr, md_data};
  end

  assign accepted = port_valid & port_ready;

  // SKID BUFFER
  logic [1:0]              skid_count;
  logic                    skid_write_pointer;
  logic                    skid_read_pointer;
  logic [REQUEST_BITS-1:0] skid_entry [2];
  logic                    push;
  logic                    pop;
  logic [1:0]              skid_count_next;

  // HEAD OF QUEUE
  logic                    head_valid;
  logic [REQUEST_BITS-1:0] head;
  logic                    head_write;
  logic [1:0]              head_target;
  logic [1:0]              head_lane;
  logic                    issue;

  assign head_valid = (skid_count != 2'd0) | accepted;
  assign head = (skid_count != 2'd0) ? skid_entry[skid_read_pointer] : port_request;
  assign head_write = head[75];
  assign head_target = head[74:73];
  assign head_lane = head[65:64];

  for (genvar e = 0; e < 2; e++) begin : g_skid
    top_gated_register #(.WIDTH(REQUEST_BITS), .CLEAR(1'b0)) u_entry (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .load     (push && (skid_write_pointer == 1'(e))),
      .data_in  (port_request),
      .data_out (skid_entry[e])
    );
  end

  // A request bypasses the buffer when the buffer is empty and it issues
  assign push = accepted & ((skid_count != 2'd0) | !issue);
  assign pop = (skid_count != 2'd0) & issue;
  assign skid_count_next = skid_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_write_pointer <= skid_write_pointer ^ push;
      skid_read_pointer <= skid_read_pointer ^ pop;
    end
  end

  // Ready counts a possible transfer in the current cycle, because the
  // request is seen only one cycle after it is accepted.
  always_ff @(posedge clk) begin
    md_ready <= rst_n & !drain & ((skid_count_next + 2'(md_ready)) <= 2'd1);
  end

  // ISSUE
  logic [1:0] credit [4];
  logic       credit_available;
  logic       read_outstanding;
  logic       held;

  assign credit_available = (credit[head_lane] != 2'd0);
  assign held = hold & (head_target == hold_target);
  assign issue = head_valid & credit_available & !held & (head_write | !read_outstanding);

  for (genvar n = 0; n < 4; n++) begin : g_credit
    logic taken;

    assign taken = issue & (head_lane == 2'(n));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[n] <= 2'd2;
      end else begin
        credit[n] <= credit[n] - 2'(taken) + 2'(lane_md_credit[n]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_outstanding <= 1'b0;
    end else if (issue && !head_write) begin
      read_outstanding <= 1'b1;
    end else if (lane_md_rvalid != 4'd0) begin
      read_outstanding <= 1'b0;
    end
  end

  // LANE LINK REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_md_valid <= 4'd0;
    end else begin
      lane_md_valid <= {4{issue}} & (4'd1 << head_lane);
    end
  end

  always_ff @(posedge clk) begin
    lane_md_write <= head_write;
    lane_md_row <= head[74:66];
    lane_md_data <= head[63:0];
  end

  // READ RETURN
  logic [63:0] read_word;

  always_comb begin
    read_word = 64'd0;
    for (int n = 0; n < 4; n++) begin
      read_word = read_word | ({64{lane_md_rvalid[n]}} & lane_md_rdata[64*n +: 64]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      md_rvalid <= 1'b0;
    end else begin
      md_rvalid <= (lane_md_rvalid != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    md_rdata <= read_word;
  end

  // DRAIN
  logic credits_full;

  assign credits_full = (credit[0] == 2'd2) & (credit[1] == 2'd2) & (credit[2] == 2'd2) & (credit[3] == 2'd2);
  assign idle = !md_ready & !head_valid & (lane_md_valid == 4'd0) & credits_full & !read_outstanding;

endmodule
