module fce_tb_ahb (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  import fce_tb_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  typedef struct {
    logic [1:0]  trans;
    bit          select;
    bit          write;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] data;
    logic        resp;
    longint      address_cycle;         // fabric edge that took the address phase
    longint      end_cycle;             // fabric edge that ended the data phase
    realtime     end_time;
  } transfer_t;

  transfer_t commands[$];
  transfer_t results[$];
  transfer_t address_phase;
  transfer_t data_phase;
  bit address_active;
  bit data_active;
  int data_cycles;
  logic first_resp;
  longint fabric_cycle;
  longint slow_until;                   // data phases may stretch until the fabric logic leaves reset
  bit reset_seen;
  bit in_reset;

  logic hsel_next;
  logic [11:0] haddr_next;
  logic [1:0] htrans_next;
  logic hwrite_next;
  logic [2:0] hsize_next;
  logic [31:0] hwdata_next;

  initial begin
    fabric_cycle = 0;
    address_active = 1'b0;
    data_active = 1'b0;
    reset_seen = 1'b0;
    in_reset = 1'b0;
    reset_edges = 0;
    released_once = 1'b0;
    slow_until = 0;
    hsel_next = 1'b0;
    haddr_next = '0;
    htrans_next = IDLE;
    hwrite_next = 1'b0;
    hsize_next = 3'd2;
    hwdata_next = '0;
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  // COMMANDS
  function automatic void push(input bit write, input logic [11:0] address, input logic [31:0] data);
    push_transfer(NONSEQ, 1'b1, write, address, data);
  endfunction

  // IDLE, BUSY and unselected transfers have no data phase at this slave
  function automatic void push_transfer(input logic [1:0] trans, input bit select, input bit write,
                                        input logic [11:0] address, input logic [31:0] data,
                                        input logic [2:0] size = 3'd2);
    transfer_t command;

    command = '{trans: trans, select: select, write: write, size: size, address: address, data: data,
                resp: 1'b0, address_cycle: 0, end_cycle: 0, end_time: 0.0};
    commands.push_back(command);
  endfunction

  function automatic bit idle();
    return commands.size() == 0 && !address_active && !data_active;
  endfunction

  task automatic wait_idle();
    while (!idle()) begin
      @(negedge fabric_clk);
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic resp);
    transfer_t result;

    push(1'b1, address, data);
    wait_idle();
    result = results.pop_back();
    results.delete();
    resp = result.resp;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic resp);
    transfer_t result;

    push(1'b0, address, '0);
    wait_idle();
    result = results.pop_back();
    results.delete();
    data = result.data;
    resp = result.resp;
  endtask

  // The power-up reset is low from time zero with no falling edge, so in a
  // simulation the reset synchronizer takes it at its first clock edge; from
  // a random start state the slave's outputs settle two edges later.
  int reset_edges;
  bit released_once;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      if (in_reset && reset_edges >= (released_once ? 1 : 3) && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail("ahb_hreadyout is not high or ahb_hresp not low in fabric reset");
      end
      if (!in_reset) begin
        board.fabric_reset();
      end
      reset_edges++;
      in_reset = 1'b1;
      reset_seen = 1'b1;
      data_active = 1'b0;
      slow_until = fabric_cycle + 8;

      // A queued transfer goes out in the first cycle after the reset
      if (!address_active && commands.size() > 0) begin
        address_phase = commands.pop_front();
        address_active = 1'b1;
        hsel_next = address_phase.select;
        haddr_next = address_phase.address;
        htrans_next = address_phase.trans;
        hwrite_next = address_phase.write;
        hsize_next = address_phase.size;
      end
    end else if (reset_seen) begin
      if (in_reset) begin
        released_once = 1'b1;
      end
      reset_edges = 0;
      in_reset = 1'b0;
      if ($isunknown({hreadyout, hresp})) begin
        fail("ahb_hreadyout or ahb_hresp is unknown");
      end

      // DATA PHASE
      if (data_active) begin
        data_cycles++;
        if (!hreadyout) begin
          if (data_cycles == 1) begin
            first_resp = hresp;
          end else if (first_resp || fabric_cycle > slow_until) begin
            fail($sformatf("AHB transfer to %03h has more than one wait state", data_phase.address));
          end
        end else begin
          if (data_cycles == 1 && fabric_cycle > slow_until) begin
            fail($sformatf("AHB transfer to %03h has no wait state", data_phase.address));
          end
          if (hresp && (data_cycles == 1 || !first_resp)) begin
            fail($sformatf("AHB ERROR response to %03h is not two cycles long", data_phase.address));
          end
          if (!hresp && data_cycles > 1 && first_resp) begin
            fail($sformatf("AHB ERROR response to %03h ends with OKAY", data_phase.address));
          end
          data_phase.resp = hresp;
          data_phase.data = data_phase.write ? data_phase.data : hrdata;
          data_phase.end_cycle = fabric_cycle;
          data_phase.end_time = $realtime;
          results.push_back(data_phase);
          if (data_phase.write) begin
            board.on_register_write(data_phase.address, data_phase.data, data_phase.resp);
          end
          data_active = 1'b0;
        end
      end else if (!hreadyout || hresp) begin
        fail("ahb_hreadyout low or ahb_hresp high with no transfer in its data phase");
      end

      // ADDRESS PHASE
      if (hreadyout) begin
        if (address_active && address_phase.select && address_phase.trans[1]) begin
          data_phase = address_phase;
          data_phase.address_cycle = fabric_cycle;
          data_active = 1'b1;
          data_cycles = 0;
          first_resp = 1'b0;
          hwdata_next = address_phase.data;
        end else if (address_active) begin
          hwdata_next = address_phase.data;
        end
        address_active = 1'b0;
        if (commands.size() > 0) begin
          address_phase = commands.pop_front();
          address_active = 1'b1;
          hsel_next = address_phase.select;
          haddr_next = address_phase.address;
          htrans_next = address_phase.trans;
          hwrite_next = address_phase.write;
          hsize_next = address_phase.size;
        end else begin
          hsel_next = 1'b0;
          htrans_next = IDLE;
          hwrite_next = 1'b0;
        end
      end
    end
  end

  // HRESETn may fall and rise between two fabric edges, which the edge
  // process above would miss. A data phase in progress ends at the fall
  // itself, because the slave abandons it even when no edge sees the pin low.
  always @(negedge fabric_rst_n) begin
    if (reset_seen) begin
      board.fabric_reset();
      slow_until = fabric_cycle + 8;
      data_active = 1'b0;
    end
  end

  always @(negedge fabric_clk) begin
    fabric_cycle <= fabric_cycle + 1;
  end

  always @(negedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      hsel <= 1'b0;
      htrans <= IDLE;
    end else begin
      hsel <= hsel_next;
      haddr <= haddr_next;
      htrans <= htrans_next;
      hwrite <= hwrite_next;
      hsize <= hsize_next;
      hwdata <= hwdata_next;
    end
  end

endmodule
