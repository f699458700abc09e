module fce_tb_md (
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        md_valid,
  input  logic        md_ready,
  output logic        md_write,
  output logic [10:0] md_addr,
  output logic [63:0] md_data,
  input  logic        md_rvalid,
  input  logic [63:0] md_rdata
);

  import fce_ref_pkg::*;
  import fce_tb_pkg::*;

  typedef struct {
    bit          write;
    logic [10:0] address;
    logic [63:0] data;
  } request_t;

  typedef struct {
    logic [10:0] address;
    logic [63:0] expected;
    longint      accepted;
    bit          held;                  // expected is found when the data return
  } read_t;

  request_t requests[$];
  read_t outstanding[$];
  request_t held[$];                    // requests behind one to the active target, in order
  bit reset_seen;
  int reset_edges;
  int release_edges;
  bit driving;
  longint ready_cycle;                  // first cycle with md_ready high after reset
  bit ready_seen;
  int reads_checked;
  longint first_accept;                 // first transfer after reset

  // RANDOM TRAFFIC TO TARGETS OTHER THAN THE ACTIVE ONE
  bit random_enable;
  logic [3:0] random_targets;
  int random_pct;
  longint unsigned state;

  logic valid_next;
  logic write_next;
  logic [10:0] addr_next;
  logic [63:0] data_next;

  initial begin
    reset_seen = 1'b0;
    reset_edges = 0;
    driving = 1'b0;
    ready_seen = 1'b0;
    random_enable = 1'b0;
    random_targets = '0;
    random_pct = 0;
    reads_checked = 0;
    valid_next = 1'b0;
    write_next = 1'b0;
    addr_next = '0;
    data_next = '0;
    md_valid = 1'b0;
    md_write = 1'b0;
    md_addr = '0;
    md_data = '0;
    state = 64'h1234_5678_9abc_def1;
  end

  function automatic void push(input bit write, input logic [10:0] address, input logic [63:0] data);
    requests.push_back('{write: write, address: address, data: data});
  endfunction

  function automatic bit quiet();
    return requests.size() == 0 && outstanding.size() == 0 && !driving;
  endfunction

  // A request to the active target waits, with every request behind it,
  // until the pass ends. Its effect on the model waits too, because the
  // stepping B result of a tile is known only once its last row is read.
  function automatic void apply_held(input bit through_read);
    request_t request;

    while (held.size() > 0) begin
      request = held[0];
      if (!request.write && !through_read) begin
        return;
      end
      void'(held.pop_front());
      if (!request.write) begin
        return;
      end
      board.metadata.update(request.address, request.data);
      board.md_uncertain.delete(int'(request.address));
    end
  endfunction

  function automatic logic [63:0] random_word(input int clear_pct);
    logic [63:0] word;

    for (int k = 0; k < 32; k++) begin
      word[2*k+:2] = chance(state, clear_pct) ? STATE_CLEARED : 2'(pick(state, 4));
    end
    return word;
  endfunction

  always @(posedge core_clk) begin
    read_t read;
    logic [63:0] uncertain;
    logic [1:0] field;
    int target;

    if (!core_rst_n) begin
      if (reset_edges >= reset_limit() && (md_ready !== 1'b0 || md_rvalid !== 1'b0)) begin
        fail("md_ready or md_rvalid is high or unknown in core reset");
      end
      reset_edges++;
      release_edges = 0;
      reset_seen = 1'b1;
      ready_seen = 1'b0;
      outstanding.delete();
      held.delete();
      driving = 1'b0;
      valid_next = 1'b0;
      first_accept = -1;
      state = seed ^ 64'h5851_f42d_4c95_7f2d;
    end else if (reset_seen) begin
      reset_edges = 0;
      if (release_edges < RELEASE_EDGES) begin
        release_edges++;
        if (md_ready !== 1'b0 || md_rvalid !== 1'b0) begin
          fail($sformatf("md_ready or md_rvalid is high %0d cycles after core reset", release_edges));
        end
      end
      if ($isunknown({md_ready, md_rvalid})) begin
        fail("md_ready or md_rvalid is unknown");
      end
      if (md_ready && !ready_seen) begin
        ready_seen = 1'b1;
        ready_cycle = cycle;
      end

      if (!board.pass_open) begin
        apply_held(1'b0);
      end

      // READ DATA
      if (md_rvalid) begin
        if (outstanding.size() == 0) begin
          fail("md_rvalid with no metadata read outstanding");
        end else begin
          read = outstanding.pop_front();
          if (read.held) begin
            apply_held(1'b1);
            read.expected = board.metadata.read(read.address);
          end
          uncertain = board.md_uncertain.exists(int'(read.address)) ? board.md_uncertain[int'(read.address)] : '0;
          if (((md_rdata ^ read.expected) & ~uncertain) !== '0) begin
            fail($sformatf("metadata read of %03h accepted in cycle %0d returned %016h, expected %016h",
                           read.address, read.accepted, md_rdata, read.expected));
          end
          for (int k = 0; k < 32; k++) begin
            field = md_rdata[2*k+:2];
            if (uncertain[2*k] && field != STATE_CLEARED && field != read.expected[2*k+:2]) begin
              fail($sformatf("metadata word %03h tile field %0d reads %b after a reset in mid-pass", read.address,
                             k, field));
            end
          end
          if (uncertain != '0) begin
            board.metadata.update(read.address, md_rdata);
            board.md_uncertain.delete(int'(read.address));
          end
          reads_checked++;
        end
      end

      // TRANSFER
      if (md_valid && md_ready) begin
        if (first_accept < 0) begin
          first_accept = cycle;
        end
        driving = 1'b0;
        valid_next = 1'b0;
        if (held.size() > 0 || (board.pass_open && md_addr[10:9] == board.pass_target)) begin
          held.push_back('{write: md_write, address: md_addr, data: md_data});
          if (!md_write) begin
            outstanding.push_back('{address: md_addr, expected: '0, accepted: cycle, held: 1'b1});
          end
        end else if (md_write) begin
          board.metadata.update(md_addr, md_data);
          board.md_uncertain.delete(int'(md_addr));
        end else begin
          outstanding.push_back('{address: md_addr, expected: board.metadata.read(md_addr), accepted: cycle,
                                  held: 1'b0});
        end
      end

      // NEXT REQUEST
      if (!driving) begin
        if (requests.size() > 0) begin
          valid_next = 1'b1;
          write_next = requests[0].write;
          addr_next = requests[0].address;
          data_next = requests[0].data;
          void'(requests.pop_front());
          driving = 1'b1;
        end else if (random_enable && chance(state, random_pct)) begin
          target = pick(state, 4);
          if (random_targets[target] && !(board.pass_open && board.pass_target == 2'(target))) begin
            valid_next = 1'b1;
            write_next = chance(state, 50);
            addr_next = {2'(target), 7'(pick(state, 128)), 2'(pick(state, 4))};
            data_next = random_word(30);
            driving = 1'b1;
          end
        end
      end
    end
  end

  always @(negedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      md_valid <= 1'b0;
    end else begin
      md_valid <= valid_next;
      md_write <= write_next;
      md_addr <= addr_next;
      md_data <= data_next;
    end
  end

endmodule
