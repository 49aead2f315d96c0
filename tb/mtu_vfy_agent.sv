// ============================================================================
// mtu_vfy_agent.sv
// Crypto engine model on the verify port
// ============================================================================

`timescale 1ns/1ps

module mtu_vfy_agent
  import mtu_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_op,
  input  logic [4:0]   req_id,
  input  logic [3:0]   req_level,
  input  logic [27:0]  req_addr,
  input  logic [511:0] req_line,
  input  logic [63:0]  req_mac,
  input  logic [55:0]  req_parent,
  output logic         rsp_valid,
  output logic [4:0]   rsp_id,
  output logic         rsp_pass,
  output logic [63:0]  rsp_mac
);

  // ==========================================================================
  // Settings, changed by the tests
  // ==========================================================================
  int ready_percent = 80;
  int delay_min     = 1;
  int delay_max     = 12;
  int sign_delay    = -1;
  bit hold_ready    = 0;
  bit trace         = 0;

  // Verifies to reject once each, as {level, index}; lines expected to fail
  // their MAC (replays) are listed so that the mismatch is not reported
  bit [31:0] reject_next [$];
  bit [31:0] mismatch_expected [$];

  // ==========================================================================
  // State
  // ==========================================================================
  typedef struct {
    bit [4:0]  id;
    bit        pass;
    bit [63:0] mac;
    longint    due;
  } pending_t;

  random_source source;
  bit           armed;
  pending_t     pending [$];
  bit           id_busy [32];
  bit           held_valid;
  bit           held_op;
  bit [4:0]     held_id;
  bit [3:0]     held_level;
  bit [27:0]    held_addr;
  line_t        held_line;
  bit [63:0]    held_mac;
  bit [55:0]    held_parent;
  longint       verifies;
  longint       signs;
  longint       rejects;
  longint       stall_cycles;

  initial begin
    bit [63:0] seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    source    = new(seed ^ 64'h7666_7900);
    trace     = $test$plusargs("trace");
    req_ready = 0;
    rsp_valid = 0;
    rsp_id    = 0;
    rsp_pass  = 0;
    rsp_mac   = 0;
  end

  function automatic int find(ref bit [31:0] list [$], input bit [31:0] key);
    foreach (list[i]) if (list[i] == key) return i;
    return -1;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed      <= 1;
      pending.delete();
      id_busy     = '{default: 0};
      held_valid  = 0;
      req_ready  <= 0;
      rsp_valid  <= 0;
    end else if (armed) begin
      if (rsp_valid) id_busy[rsp_id] = 0;

      // Fields hold while valid and not ready
      if (held_valid) begin
        if (!req_valid)
          model.fail("verify request withdrawn before it was taken");
        else if (req_op != held_op || req_id != held_id || req_level != held_level ||
                 req_addr != held_addr || req_line != held_line || req_mac != held_mac ||
                 req_parent != held_parent)
          model.fail("verify request fields changed while waiting for ready");
      end
      held_valid  = req_valid && !req_ready;
      held_op     = req_op;
      held_id     = req_id;
      held_level  = req_level;
      held_addr   = req_addr;
      held_line   = req_line;
      held_mac    = req_mac;
      held_parent = req_parent;
      if (!req_ready && req_valid) stall_cycles++;

      // Request taken in this cycle
      if (req_valid && req_ready) begin
        pending_t entry;
        bit [63:0] mac;
        int level;
        level = req_level;
        if (id_busy[req_id]) model.fail($sformatf("verify ID %0d reused while outstanding", req_id));
        id_busy[req_id] = 1;
        if (level > 8) model.fail($sformatf("verify request at level %0d", level));
        else if (level > 0 && req_addr >= (28'd1 << (28 - 3 * level)))
          model.fail($sformatf("verify request for L%0d index 0x%0h outside the tree", level, req_addr));
        if (req_parent == 0)
          model.fail($sformatf("%s request for level %0d index 0x%0h with a zero parent counter",
                               req_op ? "sign" : "verify", level, req_addr));
        mac = mac_of(level, req_addr, req_line, req_parent);
        if (trace)
          $display("[%0d] vfy %s level %0d index 0x%0h parent 0x%0h id %0d %s", model.cycle,
                   req_op ? "sign" : "verify", level, req_addr, req_parent, req_id,
                   (req_op || mac == req_mac) ? "" : "MISMATCH");
        entry.id  = req_id;
        entry.due = model.cycle + source.range(delay_min, delay_max);
        entry.mac = 64'(source.next64());
        if (req_op) begin
          signs++;
          model.sign_cycle[{level[3:0], req_addr}] = model.cycle;
          if (sign_delay >= 0) entry.due = model.cycle + sign_delay;
          if (req_mac != 0) model.fail("sign request with a non-zero MAC");
          entry.pass = source.chance(50);
          entry.mac  = mac;
        end else begin
          int reject;
          verifies++;
          if (level > 0 && req_mac != req_line[511:448])
            model.fail($sformatf("verify of L%0d node 0x%0h carries a MAC other than its own", level, req_addr));
          entry.pass = (mac == req_mac);
          if (!entry.pass && find(mismatch_expected, {level[3:0], req_addr}) < 0) begin
            bit [31:0] addr;
            addr = level == 0 ? meta_addr(REGION_LEAF, req_addr) : meta_addr(level + 1, req_addr);
            model.fail($sformatf("L%0d line 0x%0h fails its MAC under parent 0x%0h (DRAM parent 0x%0h, line %s DRAM)",
                                 level, req_addr, req_parent, model.parent_counter(level, req_addr),
                                 req_line == model.read_line(addr) ? "equal to" : "differs from"));
          end
          reject = find(reject_next, {level[3:0], req_addr});
          if (reject >= 0) begin
            reject_next.delete(reject);
            entry.pass = 0;
            rejects++;
          end
        end
        pending.push_back(entry);
      end

      // Next response: any that is due, in random order
      rsp_valid <= 0;
      rsp_id    <= 5'(source.next());
      rsp_pass  <= source.chance(50);
      if (pending.size() > 0) begin
        int due [$];
        due.delete();
        foreach (pending[i]) if (pending[i].due <= model.cycle) due.push_back(i);
        if (due.size() > 0) begin
          int pick;
          pick = due[source.range(0, due.size() - 1)];
          rsp_valid <= 1;
          rsp_id    <= pending[pick].id;
          rsp_pass  <= pending[pick].pass;
          rsp_mac   <= pending[pick].mac;
          pending.delete(pick);
        end
      end

      req_ready <= !hold_ready && source.chance(ready_percent);
    end
  end

  // A new seed for the delays drawn from here on
  function automatic void reseed(bit [63:0] value);
    source = new(value ^ 64'h7666_7900);
  endfunction

  function automatic bit idle();
    return pending.size() == 0;
  endfunction

endmodule
