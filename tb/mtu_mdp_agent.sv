// ============================================================================
// mtu_mdp_agent.sv
// DRAM scheduler model on the metadata port
// ============================================================================

`timescale 1ns/1ps

module mtu_mdp_agent
  import mtu_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [31:0]  req_addr,
  input  logic [5:0]   req_id,
  input  logic [511:0] req_wdata,
  output logic         req_credit,
  output logic         rsp_valid,
  output logic [5:0]   rsp_id,
  output logic [511:0] rsp_rdata,
  output logic         rsp_error
);

  // ==========================================================================
  // Settings, changed by the tests
  // ==========================================================================
  int credit_delay_min  = 1;
  int credit_delay_max  = 6;
  int read_delay_min    = 3;
  int read_delay_max    = 24;
  int error_percent     = 0;
  bit [15:0] error_regions = 16'hffff;
  bit hold_credits      = 0;
  bit hold_responses    = 0;
  bit trace             = 0;

  // Faults for single lines, used once each
  bit [31:0] fail_next [$];
  bit [27:0] replay_next [$];

  // Reads of these lines are answered only once they leave the list
  bit [31:0] hold_lines [$];

  // Reads of these lines are answered this many cycles after they were sent
  int line_delay [bit [31:0]];

  // ==========================================================================
  // State
  // ==========================================================================
  typedef struct {
    bit [5:0] id;
    bit [31:0] addr;
    line_t    data;
    bit       error;
    longint   due;
  } pending_read_t;

  random_source    source;
  bit              armed;
  int              unit_credits;
  longint          credit_due [$];
  pending_read_t   reads [$];
  bit              id_busy [64];
  bit [27:0]       replay_mac [bit [24:0]];
  longint          requests;
  longint          writes;
  longint          errors_sent;
  longint          credit_stall_cycles;

  initial begin
    bit [63:0] seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    source = new(seed ^ 64'h6d64_7000);
    trace  = $test$plusargs("trace");
    req_credit = 0;
    rsp_valid  = 0;
    rsp_id     = 0;
    rsp_rdata  = '0;
    rsp_error  = 0;
  end

  // A new seed for the delays drawn from here on
  function automatic void reseed(bit [63:0] value);
    source = new(value ^ 64'h6d64_7000);
  endfunction

  function automatic bit index_in_range(int region, bit [27:0] index);
    if (region == 0) return 1;
    if (region == 1) return index < (28'd1 << 25);
    if (region >= 2 && region <= 9) return index < (28'd1 << (28 - 3 * (region - 1)));
    if (region == 15) return index < (28'd1 << 24);
    return 0;
  endfunction

  function automatic int find_fault(bit [31:0] addr);
    foreach (fail_next[i]) if (fail_next[i] == addr) return i;
    return -1;
  endfunction

  function automatic bit held(bit [31:0] addr);
    foreach (hold_lines[i]) if (hold_lines[i] == addr) return 1;
    return 0;
  endfunction

  function automatic int find_replay(bit [27:0] page);
    foreach (replay_next[i]) if (replay_next[i] == page) return i;
    return -1;
  endfunction

  // ==========================================================================
  // Requests, credits and responses
  // ==========================================================================
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed        <= 1;
      unit_credits  = 8;
      credit_due.delete();
      reads.delete();
      replay_mac.delete();
      id_busy       = '{default: 0};
      req_credit   <= 0;
      rsp_valid    <= 0;
    end else if (armed) begin
      // Read ID of the response taken in this cycle is free again
      if (rsp_valid) id_busy[rsp_id] = 0;

      // Request of this cycle
      if (req_valid) begin
        int region;
        bit [27:0] index;
        region = req_addr[31:28];
        index  = req_addr[27:0];
        requests++;
        if (trace)
          $display("[%0d] mdp %s region %0d index 0x%0h id %0d", model.cycle,
                   req_write ? "write" : "read", region, index, req_id);
        if (unit_credits == 0) model.fail("metadata request sent without a credit");
        else unit_credits--;
        credit_due.push_back(model.cycle + source.range(credit_delay_min, credit_delay_max));
        if (!index_in_range(region, index))
          model.fail($sformatf("metadata %s of region %0d index 0x%0h outside the map",
                               req_write ? "write" : "read", region, index));
        if (req_write) begin
          writes++;
          model.meta_write(req_addr, req_wdata);
        end else begin
          pending_read_t read;
          int fault;
          int replay;
          if (region == 15 && index > 28'hff_ffff) model.fail("key table read out of range");
          if (id_busy[req_id]) model.fail($sformatf("metadata read ID %0d reused while outstanding", req_id));
          id_busy[req_id] = 1;
          read.id    = req_id;
          read.addr  = req_addr;
          read.data  = model.meta_read(req_addr);
          read.error = 0;
          read.due   = model.cycle + source.range(read_delay_min, read_delay_max);
          if (line_delay.exists(req_addr)) read.due = model.cycle + line_delay[req_addr] - 1;
          fault = find_fault(req_addr);
          if (fault >= 0) begin
            fail_next.delete(fault);
            read.error = 1;
          end else if (error_percent > 0 && error_regions[region] && source.chance(error_percent)) begin
            read.error = 1;
          end
          if (read.error) begin
            errors_sent++;
            model.allow_integrity(region_shift(region), index);
            read.data = source.line();
          end
          replay = (region == 0) ? find_replay(index) : -1;
          if (replay >= 0) begin
            line_t macs;
            replay_next.delete(replay);
            model.replay(index, read.data, macs);
            replay_mac[index[27:3]] = index;
          end else if (region == 1 && replay_mac.exists(index[24:0])) begin
            line_t leaf;
            model.replay(replay_mac[index[24:0]], leaf, read.data);
            replay_mac.delete(index[24:0]);
          end
          reads.push_back(read);
        end
      end

      // Credit returned in this cycle
      if (req_credit) unit_credits++;

      // Next credit: one a cycle, the earliest due
      req_credit <= 0;
      if (hold_credits) credit_stall_cycles++;
      if (!hold_credits) begin
        foreach (credit_due[i]) begin
          if (credit_due[i] <= model.cycle) begin
            credit_due.delete(i);
            req_credit <= 1;
            break;
          end
        end
      end

      // Next read response: any that is due, in random order
      rsp_valid <= 0;
      rsp_id    <= 6'(source.next());
      rsp_error <= source.chance(50);
      if (!hold_responses && reads.size() > 0) begin
        int ready [$];
        ready.delete();
        foreach (reads[i]) if (reads[i].due <= model.cycle && !held(reads[i].addr)) ready.push_back(i);
        if (ready.size() > 0) begin
          int pick;
          pick = ready[source.range(0, ready.size() - 1)];
          rsp_valid <= 1;
          rsp_id    <= reads[pick].id;
          rsp_rdata <= reads[pick].data;
          rsp_error <= reads[pick].error;
          reads.delete(pick);
        end
      end
    end
  end

  function automatic bit idle();
    return reads.size() == 0;
  endfunction

endmodule
