// ============================================================================
// mtu_tb.sv
// Self-checking testbench of mtu_top
// ============================================================================

`timescale 1ns/1ps

module mtu_tb;
  import mtu_ref_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam bit [11:0] REG_ID         = 12'h000;
  localparam bit [11:0] REG_CTRL       = 12'h004;
  localparam bit [11:0] REG_STATUS     = 12'h008;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam bit [11:0] REG_ERROR_LEAF = 12'h014;
  localparam bit [11:0] REG_KID_PAGE   = 12'h018;
  localparam bit [11:0] REG_KID_CMD    = 12'h01C;
  localparam bit [11:0] REG_LOOKUPS    = 12'h020;
  localparam bit [11:0] REG_MISSES     = 12'h024;
  localparam bit [11:0] REG_ERRORS     = 12'h028;
  localparam bit [11:0] REG_RETRIES    = 12'h02C;
  localparam bit [11:0] REG_ROOT       = 12'h100;
  localparam bit [31:0] ID_VALUE       = 32'h4D54_5501;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  real    period_ns    = 1.25;
  real    apb_phase_ns = 3.3;
  string  test         = "random";
  bit     trace;
  bit     finished;
  bit [63:0] seed      = 1;

  logic clk         = 0;
  logic apb_pclk    = 0;
  logic rst_n       = 0;
  logic apb_presetn = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
  end

  initial begin
    #0.1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock starts at an odd phase that differs between tests
  initial begin
    #0.1;
    apb_phase_ns = 3.3 + 0.137 * (test.len() % 11) + 0.011 * seed[3:0];
    #(apb_phase_ns);
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         cxl_rd_req_valid;
  logic         cxl_rd_req_ready;
  logic [51:0]  cxl_rd_req_addr;
  logic [11:0]  cxl_rd_req_tenant;
  logic [9:0]   cxl_rd_req_tag;
  logic         cxl_wr_req_valid;
  logic         cxl_wr_req_ready;
  logic [51:0]  cxl_wr_req_addr;
  logic [11:0]  cxl_wr_req_tenant;
  logic [9:0]   cxl_wr_req_tag;
  logic         cxl_rd_rsp_valid;
  logic         cxl_rd_rsp_ready;
  logic [9:0]   cxl_rd_rsp_tag;
  logic [5:0]   cxl_rd_rsp_key_slot;
  logic [63:0]  cxl_rd_rsp_major;
  logic [6:0]   cxl_rd_rsp_minor;
  logic [2:0]   cxl_rd_rsp_status;
  logic         cxl_rd_rsp_reencrypt;
  logic         cxl_wr_rsp_valid;
  logic         cxl_wr_rsp_ready;
  logic [9:0]   cxl_wr_rsp_tag;
  logic [5:0]   cxl_wr_rsp_key_slot;
  logic [63:0]  cxl_wr_rsp_major;
  logic [6:0]   cxl_wr_rsp_minor;
  logic [2:0]   cxl_wr_rsp_status;
  logic         cxl_wr_rsp_reencrypt;
  logic         vfy_req_valid;
  logic         vfy_req_ready;
  logic         vfy_req_op;
  logic [4:0]   vfy_req_id;
  logic [3:0]   vfy_req_level;
  logic [27:0]  vfy_req_addr;
  logic [511:0] vfy_req_line;
  logic [63:0]  vfy_req_mac;
  logic [55:0]  vfy_req_parent;
  logic         vfy_rsp_valid;
  logic [4:0]   vfy_rsp_id;
  logic         vfy_rsp_pass;
  logic [63:0]  vfy_rsp_mac;
  logic         mdp_req_valid;
  logic         mdp_req_write;
  logic [31:0]  mdp_req_addr;
  logic [5:0]   mdp_req_id;
  logic [511:0] mdp_req_wdata;
  logic         mdp_req_credit;
  logic         mdp_rsp_valid;
  logic [5:0]   mdp_rsp_id;
  logic [511:0] mdp_rsp_rdata;
  logic         mdp_rsp_error;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic [19:0]  scan_out;

  mtu_top dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .cxl_rd_req_valid     (cxl_rd_req_valid),
    .cxl_rd_req_ready     (cxl_rd_req_ready),
    .cxl_rd_req_addr      (cxl_rd_req_addr),
    .cxl_rd_req_tenant    (cxl_rd_req_tenant),
    .cxl_rd_req_tag       (cxl_rd_req_tag),
    .cxl_wr_req_valid     (cxl_wr_req_valid),
    .cxl_wr_req_ready     (cxl_wr_req_ready),
    .cxl_wr_req_addr      (cxl_wr_req_addr),
    .cxl_wr_req_tenant    (cxl_wr_req_tenant),
    .cxl_wr_req_tag       (cxl_wr_req_tag),
    .cxl_rd_rsp_valid     (cxl_rd_rsp_valid),
    .cxl_rd_rsp_ready     (cxl_rd_rsp_ready),
    .cxl_rd_rsp_tag       (cxl_rd_rsp_tag),
    .cxl_rd_rsp_key_slot  (cxl_rd_rsp_key_slot),
    .cxl_rd_rsp_major     (cxl_rd_rsp_major),
    .cxl_rd_rsp_minor     (cxl_rd_rsp_minor),
    .cxl_rd_rsp_status    (cxl_rd_rsp_status),
    .cxl_rd_rsp_reencrypt (cxl_rd_rsp_reencrypt),
    .cxl_wr_rsp_valid     (cxl_wr_rsp_valid),
    .cxl_wr_rsp_ready     (cxl_wr_rsp_ready),
    .cxl_wr_rsp_tag       (cxl_wr_rsp_tag),
    .cxl_wr_rsp_key_slot  (cxl_wr_rsp_key_slot),
    .cxl_wr_rsp_major     (cxl_wr_rsp_major),
    .cxl_wr_rsp_minor     (cxl_wr_rsp_minor),
    .cxl_wr_rsp_status    (cxl_wr_rsp_status),
    .cxl_wr_rsp_reencrypt (cxl_wr_rsp_reencrypt),
    .vfy_req_valid        (vfy_req_valid),
    .vfy_req_ready        (vfy_req_ready),
    .vfy_req_op           (vfy_req_op),
    .vfy_req_id           (vfy_req_id),
    .vfy_req_level        (vfy_req_level),
    .vfy_req_addr         (vfy_req_addr),
    .vfy_req_line         (vfy_req_line),
    .vfy_req_mac          (vfy_req_mac),
    .vfy_req_parent       (vfy_req_parent),
    .vfy_rsp_valid        (vfy_rsp_valid),
    .vfy_rsp_id           (vfy_rsp_id),
    .vfy_rsp_pass         (vfy_rsp_pass),
    .vfy_rsp_mac          (vfy_rsp_mac),
    .mdp_req_valid        (mdp_req_valid),
    .mdp_req_write        (mdp_req_write),
    .mdp_req_addr         (mdp_req_addr),
    .mdp_req_id           (mdp_req_id),
    .mdp_req_wdata        (mdp_req_wdata),
    .mdp_req_credit       (mdp_req_credit),
    .mdp_rsp_valid        (mdp_rsp_valid),
    .mdp_rsp_id           (mdp_rsp_id),
    .mdp_rsp_rdata        (mdp_rsp_rdata),
    .mdp_rsp_error        (mdp_rsp_error),
    .apb_pclk             (apb_pclk),
    .apb_presetn          (apb_presetn),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .apb_irq              (apb_irq),
    .scan_en              (1'b0),
    .scan_mode            (1'b0),
    .scan_in              (20'd0),
    .scan_out             (scan_out)
  );

  // ==========================================================================
  // Partners
  // ==========================================================================
  mtu_mdp_agent u_mdp (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (mdp_req_valid),
    .req_write (mdp_req_write),
    .req_addr  (mdp_req_addr),
    .req_id    (mdp_req_id),
    .req_wdata (mdp_req_wdata),
    .req_credit(mdp_req_credit),
    .rsp_valid (mdp_rsp_valid),
    .rsp_id    (mdp_rsp_id),
    .rsp_rdata (mdp_rsp_rdata),
    .rsp_error (mdp_rsp_error)
  );

  mtu_vfy_agent u_vfy (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (vfy_req_valid),
    .req_ready (vfy_req_ready),
    .req_op    (vfy_req_op),
    .req_id    (vfy_req_id),
    .req_level (vfy_req_level),
    .req_addr  (vfy_req_addr),
    .req_line  (vfy_req_line),
    .req_mac   (vfy_req_mac),
    .req_parent(vfy_req_parent),
    .rsp_valid (vfy_rsp_valid),
    .rsp_id    (vfy_rsp_id),
    .rsp_pass  (vfy_rsp_pass),
    .rsp_mac   (vfy_rsp_mac)
  );

  mtu_apb_master u_apb (
    .pclk    (apb_pclk),
    .presetn (apb_presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // ==========================================================================
  // Request drivers
  // ==========================================================================
  typedef struct {
    bit [51:0] addr;
    bit [11:0] tenant;
    bit        hit;
    int        gap;
  } item_t;

  item_t       request_queue [2][$];
  logic        offer_valid [2];
  logic [51:0] offer_addr [2];
  logic [11:0] offer_tenant [2];
  logic [9:0]  offer_tag [2];
  bit          offer_hit [2];
  int          offer_gap [2];
  bit          hold_offers;
  bit          tag_epoch;
  int          next_tag [2];
  longint      cycle;
  longint      accepted_total;
  longint      accepted_in_window;
  bit          measuring;
  int          bank_waiting [4];
  random_source source;

  assign cxl_rd_req_valid  = offer_valid[0];
  assign cxl_rd_req_addr   = offer_addr[0];
  assign cxl_rd_req_tenant = offer_tenant[0];
  assign cxl_rd_req_tag    = offer_tag[0];
  assign cxl_wr_req_valid  = offer_valid[1];
  assign cxl_wr_req_addr   = offer_addr[1];
  assign cxl_wr_req_tenant = offer_tenant[1];
  assign cxl_wr_req_tag    = offer_tag[1];

  // Core state seen from outside: reset has acted once, and the sweep after
  // the last release is over once ready has risen
  bit     judge;
  bit     core_live;
  longint release_cycle;
  bit     ready_late_reported;

  function automatic bit port_ready(int port);
    return port == 0 ? cxl_rd_req_ready : cxl_wr_req_ready;
  endfunction

  function automatic bit [9:0] allocate_tag(int port);
    for (int i = 0; i < 512; i++) begin
      bit [9:0] tag;
      next_tag[port] = (next_tag[port] + 1) % 512;
      tag = {tag_epoch, 9'(next_tag[port])};
      if (!model.tag_busy(port, tag) && !(offer_valid[port] && offer_tag[port] == tag)) return tag;
    end
    model.fail("no free tag");
    return 0;
  endfunction

  initial begin
    for (int p = 0; p < 2; p++) begin
      offer_valid[p]  = 0;
      offer_addr[p]   = 0;
      offer_tenant[p] = 0;
      offer_tag[p]    = 0;
      offer_gap[p]    = 0;
    end
  end

  // Cycle count moves on the falling edge, so that every process at a rising
  // edge reads the same value
  always @(negedge clk) begin
    cycle++;
    model.cycle = cycle;
  end

  // Reset monitor, drivers and response monitors run in this order at every
  // rising edge, so that none depends on the simulator's process order
  always @(posedge clk) begin
    watch_core();
    drive_requests();
    watch_responses();
  end

  task automatic drive_requests();
    bit accepted [2];

    // Crossbar: each bank takes its oldest waiting request every cycle
    for (int b = 0; b < 4; b++) if (bank_waiting[b] > 0) bank_waiting[b]--;

    // Acceptance, read port first
    for (int p = 0; p < 2; p++) begin
      accepted[p] = offer_valid[p] && port_ready(p);
      if (accepted[p] && judge) begin
        if (!rst_n || !core_live) begin
          model.fail($sformatf("%s request accepted during reset or sweep", p ? "write" : "read"));
        end else begin
          lookup request;
          int bank;
          request = new();
          request.write        = p;
          request.tag          = offer_tag[p];
          request.addr         = offer_addr[p];
          request.tenant       = offer_tenant[p];
          request.accept_cycle = cycle;
          request.expect_hit   = offer_hit[p];
          bank = offer_addr[p][13:12];
          request.conflict_free = bank_waiting[bank] == 0;
          bank_waiting[bank]++;
          model.accept(request);
          if (trace) $display("[%0d] accept %s bank %0d conflict-free %0d", cycle, request.describe(),
                              bank, request.conflict_free);
          accepted_total++;
          if (measuring) accepted_in_window++;
        end
      end
    end

    // Next offers
    for (int p = 0; p < 2; p++) begin
      if (!offer_valid[p] || accepted[p]) begin
        offer_valid[p] <= 0;
        if (offer_gap[p] > 0) begin
          offer_gap[p]--;
        end else if (!hold_offers && request_queue[p].size() > 0) begin
          item_t item;
          item = request_queue[p].pop_front();
          if (item.gap > 0) begin
            offer_gap[p] = item.gap - 1;
            item.gap = 0;
            request_queue[p].push_front(item);
          end else begin
            offer_valid[p]  <= 1;
            offer_addr[p]   <= item.addr;
            offer_tenant[p] <= item.tenant;
            offer_tag[p]    <= allocate_tag(p);
            offer_hit[p]     = item.hit;
          end
        end
      end
    end
  endtask

  // No lookup accepted or answered for a long time while some are waiting
  longint last_progress;
  longint last_count;
  localparam int PROGRESS_LIMIT = 12000;

  always @(posedge clk) begin
    longint count;
    count = accepted_total + model.responses;
    if (count != last_count || (drivers_idle() && model.outstanding_count() == 0) || !core_live) begin
      last_count    = count;
      last_progress = cycle;
    end else if (cycle - last_progress > PROGRESS_LIMIT && !finished) begin
      model.fail($sformatf("no lookup accepted or answered for %0d cycles", PROGRESS_LIMIT));
      model.check_drained();
      finish_run();
    end
  end

  // ==========================================================================
  // Response monitors
  // ==========================================================================
  logic      response_ready [2];
  int        response_ready_percent [2] = '{100, 100};
  bit        response_held [2];
  bit [90:0] response_fields [2];

  assign cxl_rd_rsp_ready = response_ready[0];
  assign cxl_wr_rsp_ready = response_ready[1];

  initial begin
    response_ready[0] = 1;
    response_ready[1] = 1;
  end

  task automatic watch_responses();
    bit        valid [2];
    bit [90:0] fields [2];
    valid[0]  = cxl_rd_rsp_valid;
    valid[1]  = cxl_wr_rsp_valid;
    fields[0] = {cxl_rd_rsp_tag, cxl_rd_rsp_key_slot, cxl_rd_rsp_major, cxl_rd_rsp_minor,
                 cxl_rd_rsp_status, cxl_rd_rsp_reencrypt};
    fields[1] = {cxl_wr_rsp_tag, cxl_wr_rsp_key_slot, cxl_wr_rsp_major, cxl_wr_rsp_minor,
                 cxl_wr_rsp_status, cxl_wr_rsp_reencrypt};
    for (int p = 0; p < 2; p++) begin
      if (judge && rst_n && core_live) begin
        if (response_held[p]) begin
          if (!valid[p]) model.fail($sformatf("%s response withdrawn before it was taken", p ? "write" : "read"));
          else if (fields[p] != response_fields[p])
            model.fail($sformatf("%s response fields changed while ready was low", p ? "write" : "read"));
        end
        if (valid[p] && response_ready[p]) begin
          bit [90:0] f;
          f = fields[p];
          if (trace) $display("[%0d] response %s tag %0d status %0d {0x%0h, %0d} slot %0d reencrypt %0d",
                              cycle, p ? "write" : "read", f[90:81], f[3:1], f[74:11], f[10:4], f[80:75], f[0]);
          model.respond(p, f[90:81], f[80:75], f[74:11], f[10:4], int'(f[3:1]), f[0]);
        end
        response_held[p]   = valid[p] && !response_ready[p];
        response_fields[p] = fields[p];
      end else begin
        response_held[p] = 0;
      end
      response_ready[p] <= source.chance(response_ready_percent[p]);
    end
  endtask

  // ==========================================================================
  // Reset and protocol monitor
  // ==========================================================================
  bit irq_allowed;
  bit irq_reported;

  // A reset held from time zero acts on the first edge only, so outputs are
  // judged from the second edge of the first reset on
  int reset_edges;
  int apb_reset_edges;
  bit apb_judge;

  task automatic watch_core();
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 2) judge = 1;
      core_live  = 0;
      release_cycle = -1;
      ready_late_reported = 0;
      for (int b = 0; b < 4; b++) bank_waiting[b] = 0;
      if (judge && (cxl_rd_req_ready !== 1'b0 || cxl_wr_req_ready !== 1'b0))
        model.fail("request ready not low during core reset");
    end else begin
      reset_edges = 0;
    end
    if (judge && (!rst_n || !core_live)) begin
      if (cxl_rd_rsp_valid !== 1'b0 || cxl_wr_rsp_valid !== 1'b0)
        model.fail("response valid during core reset or sweep");
      if (mdp_req_valid !== 1'b0) model.fail("metadata request during core reset or sweep");
      if (vfy_req_valid !== 1'b0) model.fail("verify request during core reset or sweep");
    end
    if (judge && rst_n) begin
      if ($isunknown({cxl_rd_req_ready, cxl_wr_req_ready, cxl_rd_rsp_valid, cxl_wr_rsp_valid,
                      mdp_req_valid, vfy_req_valid}))
        model.fail("unknown value on a valid or ready output");
      if (!core_live) begin
        if (release_cycle < 0) release_cycle = cycle;
        if (cxl_rd_req_ready || cxl_wr_req_ready) begin
          if (cycle - release_cycle < 256)
            model.fail($sformatf("ready %0d cycles after the core reset, before the key-ID sweep can end",
                                 cycle - release_cycle));
          core_live = 1;
        end else if (cycle - release_cycle > 310 && !ready_late_reported) begin
          ready_late_reported = 1;
          model.fail("request ready still low 310 cycles after the core reset");
        end
      end
    end
  endtask

  always @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      apb_reset_edges++;
      if (apb_reset_edges >= 2) apb_judge = 1;
    end else begin
      apb_reset_edges = 0;
    end
    if (apb_judge && judge && apb_presetn) begin
      if ($isunknown({apb_pready, apb_irq})) model.fail("unknown value on pready or irq");
      if (apb_irq === 1'b1 && !irq_allowed && !irq_reported) begin
        irq_reported = 1;
        model.fail("irq high without an integrity error");
      end
    end
    if (apb_judge && !apb_presetn && apb_reset_edges >= 2 && apb_pready !== 1'b0)
      model.fail("pready high during APB reset");
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================
  function automatic bit [11:0] tenant_of(bit [27:0] page);
    bit [63:0] hash;
    hash = mix64({36'd0, page});
    return hash[11:0] | 12'h001;
  endfunction

  function automatic bit [5:0] slot_of(bit [27:0] page);
    bit [63:0] hash;
    hash = mix64({36'd1, page});
    return hash[17:12];
  endfunction

  function automatic bit [51:0] line_addr(bit [27:0] page, int line, bit [11:0] range = 0);
    return {range, page, 6'(line), 6'(source.next())};
  endfunction

  function automatic void issue(bit write, bit [27:0] page, int line, int gap = 0, bit hit = 0);
    item_t item;
    item.addr   = line_addr(page, line);
    item.tenant = tenant_of(page);
    item.hit    = hit;
    item.gap    = gap;
    request_queue[write].push_back(item);
  endfunction

  function automatic void issue_raw(bit write, bit [51:0] addr, bit [11:0] tenant, int gap = 0);
    item_t item;
    item.addr   = addr;
    item.tenant = tenant;
    item.hit    = 0;
    item.gap    = gap;
    request_queue[write].push_back(item);
  endfunction

  // Pages of a test: key entries always, preloaded leaves where asked
  line_t     preload [bit [27:0]];
  bit [27:0] known_pages [$];

  function automatic void add_page(bit [27:0] page, bit preloaded = 0, int hot_line = -1,
                                   bit valid_key = 1);
    model.set_key(page, tenant_of(page), slot_of(page), valid_key);
    known_pages.push_back(page);
    if (preloaded) begin
      bit [6:0]  minors [64];
      bit [63:0] major;
      major = {source.next(), source.next()} >> source.range(8, 40);
      for (int j = 0; j < 64; j++) minors[j] = 7'(source.range(0, 100));
      if (hot_line >= 0) minors[hot_line] = 127;
      preload[page] = leaf_pack(major, minors);
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit drivers_idle();
    return request_queue[0].size() == 0 && request_queue[1].size() == 0 &&
           !offer_valid[0] && !offer_valid[1] && offer_gap[0] == 0 && offer_gap[1] == 0;
  endfunction

  // Everything offered has been accepted and answered
  task automatic wait_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (!(drivers_idle() && model.outstanding_count() == 0)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        model.fail($sformatf("lookups still outstanding after %0d cycles (%0d queued, %0d outstanding)",
                             limit, request_queue[0].size() + request_queue[1].size(),
                             model.outstanding_count()));
        model.check_drained();
        finish_run();
      end
    end
    @(posedge clk);
  endtask

  // Same-cycle offers on both ports
  task automatic release_together();
    hold_offers = 0;
    @(posedge clk);
  endtask

  // ==========================================================================
  // APB helpers
  // ==========================================================================
  task automatic apb_write(bit [11:0] addr, bit [31:0] data, bit expect_error = 0);
    bit [31:0] rdata;
    bit error;
    bit aborted;
    u_apb.transfer(1, addr, data, rdata, error, aborted);
    if (aborted) model.fail($sformatf("APB write 0x%03h abandoned", addr));
    else if (error != expect_error)
      model.fail($sformatf("APB write 0x%03h pslverr %0d, expected %0d", addr, error, expect_error));
  endtask

  task automatic apb_read(bit [11:0] addr, output bit [31:0] data, input bit expect_error = 0);
    bit error;
    bit aborted;
    u_apb.transfer(0, addr, 0, data, error, aborted);
    if (aborted) model.fail($sformatf("APB read 0x%03h abandoned", addr));
    else if (error != expect_error)
      model.fail($sformatf("APB read 0x%03h pslverr %0d, expected %0d", addr, error, expect_error));
  endtask

  task automatic apb_expect(bit [11:0] addr, bit [31:0] expected, string what);
    bit [31:0] data;
    apb_read(addr, data);
    if (data != expected)
      model.fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, data, expected));
  endtask

  task automatic write_root(int index, bit [55:0] value, bit expect_error = 0);
    apb_write(REG_ROOT + 12'(8 * index), value[31:0], expect_error);
    apb_write(REG_ROOT + 12'(8 * index + 4), {8'd0, value[55:32]}, expect_error);
  endtask

  task automatic read_root(int index, output bit [55:0] value);
    bit [31:0] low;
    bit [31:0] high;
    apb_read(REG_ROOT + 12'(8 * index), low);
    apb_read(REG_ROOT + 12'(8 * index + 4), high);
    value = {high[23:0], low};
    if (high[31:24] != 0) model.fail($sformatf("ROOT_HI %0d reads 0x%08h, bits 31:24 set", index, high));
  endtask

  task automatic set_enable(bit value);
    apb_write(REG_CTRL, {31'd0, value});
    model.enabled = value;
  endtask

  task automatic wait_status(int bit_index, bit value, int limit_cycles = 40000);
    bit [31:0] data;
    longint start;
    start = cycle;
    forever begin
      apb_read(REG_STATUS, data);
      if (data[bit_index] == value) break;
      if (cycle - start > limit_cycles) begin
        model.fail($sformatf("STATUS bit %0d never became %0d", bit_index, value));
        break;
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic wait_core_live(int limit = 2000);
    int waited;
    waited = 0;
    while (!core_live) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        model.fail("core never left its reset sweep");
        finish_run();
      end
    end
  endtask

  // Assertion a quarter cycle after a falling clock edge, away from both edges
  task automatic assert_core_reset();
    rst_n = 0;
    model.core_reset();
    tag_epoch = !tag_epoch;
    irq_allowed = 0;
  endtask

  task automatic core_reset_pulse(real length_ns);
    @(negedge clk);
    #(period_ns / 4.0);
    assert_core_reset();
    #(length_ns);
    rst_n = 1;
  endtask

  task automatic apb_reset_pulse(real length_ns);
    apb_presetn = 0;
    #(length_ns);
    apb_presetn = 1;
  endtask

  // Both resets from the start of simulation, then the sweep
  // The design's own assertions are judged only once a reset has reached
  // every register. Before that its state is arbitrary, and from a start
  // with every bit at one the reset synchronisers release the core a clock
  // after the testbench's reset, since they see no falling edge.
  task automatic power_on(bit unknown_start = 0);
    $assertoff;
    if (unknown_start) begin
      rst_n       = 1;
      apb_presetn = 1;
      #(37.3);
      @(negedge clk);
      #(period_ns / 4.0);
      rst_n       = 0;
      apb_presetn = 0;
      model.core_reset();
      #(40.0);
    end else begin
      rst_n       = 0;
      apb_presetn = 0;
      #(60.0);
    end
    rst_n       = 1;
    apb_presetn = 1;
    $asserton;
    wait_core_live();
  endtask

  // Roots from the model, interrupt on, then enable
  task automatic configure();
    bit [31:0] data;
    apb_expect(REG_ID, ID_VALUE, "ID");
    apb_read(REG_STATUS, data);
    if (!data[0]) model.fail("STATUS.ready low after the sweep");
    for (int r = 0; r < 16; r++)
      if (model.root[r] != 0 || r == 0) write_root(r, model.root[r]);
    apb_write(REG_IRQ_ENABLE, 1);
    set_enable(1);
  endtask

  task automatic start_test(bit unknown_start = 0);
    model.preload_tree(preload, source);
    power_on(unknown_start);
    configure();
  endtask

  // ==========================================================================
  // Checks at the end of a phase and of the run
  // ==========================================================================
  task automatic settle();
    int waited;
    wait_idle();
    waited = 0;
    while (!(u_mdp.idle() && u_vfy.idle() && !model.write_back_open())) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        model.fail("metadata or verify port still busy at the end of a phase");
        break;
      end
    end
    wait_status(1, 1);
    model.check_drained();
  endtask

  task automatic check_statistics();
    bit [31:0] data;
    apb_expect(REG_LOOKUPS, 32'(model.responses), "LOOKUPS");
    apb_expect(REG_ERRORS, 32'(model.integrity_responses), "ERRORS");
    apb_expect(REG_RETRIES, 32'(model.retry_responses), "RETRIES");
    apb_read(REG_MISSES, data);
    if (data < 32'(model.leaf_reads))
      model.fail($sformatf("MISSES reads %0d, below the %0d leaf reads seen", data, model.leaf_reads));
  endtask

  task automatic check_roots_and_tree();
    bit [55:0] value;
    for (int r = 0; r < 16; r++) begin
      if (model.root[r] != 0 || r == 0) begin
        read_root(r, value);
        if (value != model.root[r])
          model.fail($sformatf("root %0d reads 0x%0h, the write-backs give 0x%0h", r, value, model.root[r]));
        model.check_tree(r);
      end
    end
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    $display("SUMMARY test %s: accepted %0d, responses %0d, ok writes %0d, key faults %0d, integrity %0d, retries %0d",
             test, accepted_total, model.responses, model.ok_writes, model.key_fault_responses,
             model.integrity_responses, model.retry_responses);
    $display("SUMMARY overflows %0d, entry frees %0d, write-backs %0d, metadata reads %0d, leaf reads %0d",
             model.overflows, model.entry_frees, model.write_backs, model.meta_reads, model.leaf_reads);
    $display("SUMMARY verifies %0d, signs %0d, rejects %0d, metadata errors %0d, hit checks %0d, max hit latency %0d, max latency %0d, cycles %0d",
             u_vfy.verifies, u_vfy.signs, u_vfy.rejects, u_mdp.errors_sent, model.hit_checks,
             model.hit_latency_max, model.response_latency_max, cycle);
    if (model.failures == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", model.failures);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  task automatic finish_test();
    settle();
    check_statistics();
    check_roots_and_tree();
    finish_run();
  endtask

  // ==========================================================================
  // Traffic generators
  // ==========================================================================
  // Random lookups over a page pool, with idle gaps and queue depth bounded
  task automatic random_traffic(bit [27:0] pool [$], int count, int write_percent,
                                int max_gap, int depth = 6, int lines = 64);
    int issued;
    issued = 0;
    while (issued < count) begin
      for (int p = 0; p < 2 && issued < count; p++) begin
        if (request_queue[p].size() < depth) begin
          bit write;
          bit [27:0] page;
          write = source.chance(write_percent);
          page  = pool[source.range(0, pool.size() - 1)];
          issue(write, page, source.range(0, lines - 1), source.chance(70) ? 0 : source.range(0, max_gap));
          issued++;
        end
      end
      @(posedge clk);
    end
  endtask

  // ==========================================================================
  // Run 1: sustained hit stream
  // ==========================================================================
  task automatic test_workload();
    bit [27:0] pool [$];
    bit [31:0] misses_before;
    bit [31:0] misses_after;
    longint    window_start;
    int        window;
    bit        stop_stream;
    real       rate;

    for (int i = 0; i < 16; i++) begin
      add_page(28'h0012_340 + i, 1);
      pool.push_back(28'h0012_340 + i);
    end
    start_test();

    // Warm-up: key entry and leaf of every page
    foreach (pool[i]) issue(0, pool[i], i);
    wait_idle();
    settle();
    apb_read(REG_MISSES, misses_before);

    // Both ports offer a hit every cycle, banks drawn at random
    window = 2400;
    fork
      begin
        while (!stop_stream) begin
          for (int p = 0; p < 2; p++) begin
            while (request_queue[p].size() < 4)
              issue(p, pool[source.range(0, 15)], source.range(0, 63), 0, 1);
          end
          @(posedge clk);
        end
      end
      begin
        wait_cycles(20);
        window_start = cycle;
        measuring = 1;
        wait_cycles(window);
        measuring = 0;
        stop_stream = 1;
      end
    join
    wait_idle();
    apb_read(REG_MISSES, misses_after);
    if (misses_after != misses_before)
      model.fail($sformatf("%0d counter-line fetches during the hit stream", misses_after - misses_before));
    if (model.hit_checks < window)
      model.fail($sformatf("only %0d conflict-free hits measured", model.hit_checks));

    rate = real'(accepted_in_window) / real'(window);
    $display("FIGURE lookups_per_cycle %0.3f", rate);
    $display("FIGURE hit_latency_max_cycles %0d", model.hit_latency_max);
    $display("FIGURE cycles %0d", window);
    if (rate < 1.5) model.fail($sformatf("%0.3f lookups a cycle, below 1.5", rate));
    finish_test();
  endtask

  // ==========================================================================
  // Run 2: ordering on one page and one line
  // ==========================================================================
  task automatic test_order();
    bit [27:0] warm;
    bit [27:0] cold [4];
    bit [27:0] layout;
    bit [27:0] pool [$];

    warm   = 28'h0000_215;
    layout = 28'h0000_322;
    for (int i = 0; i < 4; i++) cold[i] = 28'h0000_400 + 28'(17 * i);
    add_page(warm, 1);
    add_page(layout, 1);
    for (int i = 0; i < 4; i++) add_page(cold[i], i % 2);
    start_test();

    issue(0, warm, 0);
    wait_idle();

    // Read and write of one line in one cycle, warm and cold
    for (int round = 0; round < 2; round++) begin
      bit [27:0] page;
      page = round == 0 ? warm : cold[0];
      hold_offers = 1;
      issue(0, page, 5);
      issue(1, page, 5);
      release_together();
      wait_idle();
    end

    // Write then read of one line, and two writes to one line
    issue(1, warm, 6);
    issue(0, warm, 6, 1);
    wait_idle();
    issue(1, warm, 7);
    issue(1, warm, 7);
    issue(0, warm, 7, 2);
    wait_idle();

    // Requests merged into the miss buffer of a cold page
    hold_offers = 1;
    issue(0, cold[1], 1);
    issue(1, cold[1], 1);
    issue(0, cold[1], 1);
    issue(1, cold[1], 2);
    issue(0, cold[1], 2);
    issue(1, cold[1], 1);
    issue(0, cold[1], 3);
    release_together();
    wait_idle();

    // Every request slot of a bank, once with tags of each parity
    for (int round = 0; round < 2; round++) begin
      if (round == 1) issue(0, warm, 0);
      add_new_page(28'h0000_4a0 + 28'(4 * round));
      for (int j = 0; j < 16; j++) issue(0, 28'h0000_4a0 + 28'(4 * round), j);
      wait_idle();
    end

    // Sequential writes over a cold page, one a cycle
    for (int j = 0; j < 16; j++) issue(1, cold[2], j);
    for (int j = 0; j < 16; j++) issue(0, cold[2], j, j == 0 ? 20 : 0);
    wait_idle();

    // Lines either side of the half boundary and of the last minor
    begin
      int lines [8] = '{26, 27, 28, 31, 32, 33, 62, 63};
      foreach (lines[i]) issue(0, layout, lines[i]);
      wait_idle();
      foreach (lines[i]) if (lines[i] inside {27, 31, 32, 63}) issue(1, layout, lines[i]);
      wait_idle();
      foreach (lines[i]) issue(0, layout, lines[i]);
      wait_idle();
    end

    // Collisions on two lines of two pages from both ports
    pool.push_back(warm);
    pool.push_back(cold[3]);
    random_traffic(pool, 300, 50, 2, 3, 2);
    test_empty_way_write(1);
    finish_test();
  endtask

  // ==========================================================================
  // Run 12: random mixed traffic
  // ==========================================================================
  task automatic test_random();
    bit [27:0] pool [$];
    bit [27:0] crowd [$];
    bit [27:0] page;
    int phases;

    // Ordinary pages, some preloaded, one under another root
    for (int i = 0; i < 12; i++) begin
      page = 28'(source.range(0, 28'h3fff));
      add_page(page, source.chance(60));
      pool.push_back(page);
    end
    page = 28'h5000_0a3;
    add_page(page, 1);
    pool.push_back(page);

    // Six pages of one counter-cache set in bank 1, to force evictions
    for (int k = 0; k < 6; k++) begin
      page = 28'h0000_0c1 + 28'(128 * k);
      add_page(page, k < 3);
      pool.push_back(page);
      crowd.push_back(page);
    end

    // Two pages in bank 2 near overflow
    add_page(28'h0000_7e6, 1, 9);
    add_page(28'h0000_8a6, 1, 9);
    for (int j = 0; j < 3; j++) begin
      pool.push_back(28'h0000_7e6);
      pool.push_back(28'h0000_8a6);
    end

    // Faulting keys: an invalid entry, and a page asked by another tenant
    add_page(28'h0000_b13, 0, -1, 0);
    pool.push_back(28'h0000_b13);
    start_test();

    phases = 3;
    for (int phase = 0; phase < phases; phase++) begin
      response_ready_percent[0] = source.range(60, 100);
      response_ready_percent[1] = source.range(60, 100);
      u_vfy.ready_percent = source.range(40, 100);
      u_mdp.read_delay_max = source.range(8, 60);
      if (phase == 1) begin
        // Leaf and key table reads only: a failed read inside a write-back
        // has no outcome in the specification
        u_mdp.error_percent = 20;
        u_mdp.error_regions = 16'h8001;
        irq_allowed = 1;
      end
      fork
        random_traffic(pool, 1500, 45, 4);
        begin
          repeat (4) begin
            wait_cycles(source.range(100, 400));
            u_vfy.hold_ready = 1;
            wait_cycles(source.range(20, 150));
            u_vfy.hold_ready = 0;
          end
        end
        begin
          repeat (30) begin
            wait_cycles(source.range(10, 60));
            // Overflow pressure: one line written repeatedly
            issue(1, source.chance(50) ? 28'h0000_7e6 : 28'h0000_8a6, 9);
            // Foreign tenant and out-of-range addresses
            if (source.chance(20))
              issue_raw(0, line_addr(pool[0], 1), tenant_of(pool[0]) ^ 12'h800);
            if (source.chance(10))
              issue_raw(source.chance(50), line_addr(pool[1], 2, 12'h001), tenant_of(pool[1]));
          end
        end
      join
      u_mdp.error_percent = 0;
      settle();
      check_statistics();
      model.clear_integrity();

      // Rewrite the overflowed pages so that the entry frees for the other
      for (int j = 0; j < 64; j++) begin
        issue(1, 28'h0000_7e6, j);
        issue(1, 28'h0000_8a6, j);
      end
      wait_idle();
    end
    finish_test();
  endtask

  // ==========================================================================
  // Shared pieces of the directed runs
  // ==========================================================================
  // Five or more pages 128 apart share a counter-cache set of their bank
  function automatic bit [27:0] crowd_page(bit [27:0] base, int k);
    return base + 28'(128 * k);
  endfunction

  task automatic expect_delta(longint start_value, longint end_value, longint expected, string what);
    if (end_value - start_value != expected)
      model.fail($sformatf("%s: %0d, expected %0d", what, end_value - start_value, expected));
  endtask

  task automatic expect_irq(bit value, int limit_cycles = 400);
    int waited;
    waited = 0;
    while (apb_irq !== value) begin
      @(posedge clk);
      waited++;
      if (waited > limit_cycles) begin
        model.fail($sformatf("irq not %0d within %0d cycles", value, limit_cycles));
        break;
      end
    end
  endtask

  // Answer an integrity episode: status, leaf, interrupt, clear
  task automatic check_integrity_episode(bit [27:0] leaves [$]);
    bit [31:0] data;
    bit found;
    expect_irq(1);
    apb_expect(REG_IRQ_STATUS, 1, "IRQ_STATUS");
    apb_read(REG_ERROR_LEAF, data);
    found = 0;
    foreach (leaves[i]) if (data == {4'd0, leaves[i]}) found = 1;
    if (!found) model.fail($sformatf("ERROR_LEAF reads 0x%0h", data));
    apb_expect(REG_ERRORS, 32'(model.integrity_responses), "ERRORS");
    apb_write(REG_IRQ_STATUS, 1);
    expect_irq(0, 80);
    apb_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after clear");
    model.clear_integrity();
  endtask

  // ==========================================================================
  // Counter-cache sets followed by the bench
  // ==========================================================================
  // Exact only while every access to the set is made alone: invalid way
  // first, then the PLRU way if clean, a clean way, and the PLRU way last.
  class set_tracker;
    bit [27:0] page [4];
    bit        valid [4];
    bit        dirty [4];
    bit [2:0]  plru;

    function int find(bit [27:0] target);
      for (int w = 0; w < 4; w++) if (valid[w] && page[w] == target) return w;
      return -1;
    endfunction

    function void touch(int w);
      plru[0] = !w[1];
      if (w[1]) plru[2] = !w[0];
      else plru[1] = !w[0];
    endfunction

    function int plru_way();
      return plru[0] ? 2 + int'(plru[2]) : int'(plru[1]);
    endfunction

    function int choose();
      for (int w = 0; w < 4; w++) if (!valid[w]) return w;
      if (!dirty[plru_way()]) return plru_way();
      for (int w = 0; w < 4; w++) if (!dirty[w]) return w;
      return plru_way();
    endfunction

    function bit access(bit [27:0] target, bit write, output bit [27:0] evicted, output bit evicted_dirty);
      int w;
      bit replaced;
      w = find(target);
      replaced = 0;
      if (w < 0) begin
        w = choose();
        replaced      = valid[w];
        evicted       = page[w];
        evicted_dirty = valid[w] && dirty[w];
        page[w]  = target;
        valid[w] = 1;
        dirty[w] = 0;
      end
      touch(w);
      if (write) dirty[w] = 1;
      return replaced;
    endfunction
  endclass

  set_tracker trackers [bit [6:0]];

  function automatic set_tracker tracker_of(bit [27:0] page);
    bit [6:0] key;
    key = {page[1:0], page[6:2]};
    if (!trackers.exists(key)) trackers[key] = new();
    return trackers[key];
  endfunction

  function automatic bit [31:0] leaf_addr(bit [27:0] page);
    return meta_addr(REGION_LEAF, page);
  endfunction

  function automatic void add_new_page(bit [27:0] page);
    foreach (known_pages[i]) if (known_pages[i] == page) return;
    add_page(page);
  endfunction

  // Wait for a leaf write-back beyond a count taken before
  task automatic wait_write_back(bit [27:0] page, int count_before, int limit, output bit seen);
    int waited;
    waited = 0;
    while (model.writes_of(leaf_addr(page)) <= count_before && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    seen = model.writes_of(leaf_addr(page)) > count_before;
  endtask

  // One lookup alone, followed in the set's tracker. A dirty victim that the
  // tracker names must be written back.
  task automatic lone_access(bit write, bit [27:0] page, int line = 0);
    set_tracker tracker;
    bit [27:0]  evicted;
    bit         evicted_dirty;
    int         count_before;
    bit         seen;
    tracker = tracker_of(page);
    add_new_page(page);
    if (!tracker.access(page, write, evicted, evicted_dirty)) evicted_dirty = 0;
    count_before = model.writes_of(leaf_addr(evicted));
    issue(write, page, line);
    wait_idle();
    if (evicted_dirty) begin
      wait_write_back(evicted, count_before, 4000, seen);
      if (!seen)
        model.fail($sformatf("page 0x%0h, the PLRU victim for page 0x%0h, was not written back", evicted, page));
    end
  endtask

  // Hits that point the PLRU bits of a full set at one page
  task automatic aim_plru(bit [27:0] page, bit write);
    set_tracker tracker;
    int w;
    tracker = tracker_of(page);
    w = tracker.find(page);
    if (w < 0 || !tracker.valid[w ^ 1] || !tracker.valid[w ^ 2]) begin
      model.fail($sformatf("page 0x%0h cannot be made the PLRU victim of its set", page));
      return;
    end
    lone_access(write, tracker.page[w ^ 1]);
    lone_access(write, tracker.page[w ^ 2]);
    if (tracker.plru_way() != w) model.fail("PLRU aim missed its way");
  endtask

  // Fresh pages of the set written until the page's leaf is written back
  task automatic force_write_back(bit [27:0] page);
    int count_before;
    bit seen;
    count_before = model.writes_of(leaf_addr(page));
    seen   = 0;
    for (int k = 1; k <= 12 && !seen; k++) begin
      add_new_page(page + 28'(128 * k));
      issue(1, page + 28'(128 * k), 0);
      wait_idle();
      wait_write_back(page, count_before, 1500, seen);
    end
    if (!seen) model.fail($sformatf("page 0x%0h was never written back", page));
  endtask

  function automatic lookup last_lookup(bit write, bit [27:0] page);
    for (int i = model.lookup_log.size() - 1; i >= 0; i--)
      if (model.lookup_log[i].write == write && model.lookup_log[i].page == page) return model.lookup_log[i];
    return null;
  endfunction

  // ==========================================================================
  // Counterexample 2: a walk holding a copied counter across a write-back
  // ==========================================================================
  // Pages base, base + 64, base + 128 and base + 192 land their leaves in the
  // node-cache set of base's L1 node, and base + 1 shares that node
  task automatic cex_walk_copy_across_write_back(bit [27:0] base);
    bit [27:0] pool [$];
    bit [31:0] held [2];
    int        reads_before [2];
    int        failures;
    int        waited;
    failures = model.failures;

    // Root counter non-zero from a first write-back of base + 1, which is
    // then read back so that its L1 node and leaf-MAC line are held
    issue(1, base + 1, 0);
    wait_idle();
    force_write_back(base + 1);
    issue(0, base + 1, 0);
    wait_idle();

    // Two leaf landings held in the set, then a walk that must wait for a way
    held[0] = leaf_addr(base + 64);
    held[1] = leaf_addr(base + 128);
    foreach (held[i]) begin
      reads_before[i] = model.reads_of(held[i]);
      u_mdp.hold_lines.push_back(held[i]);
    end
    issue(0, base + 64, 1);
    issue(0, base + 128, 2);
    // Held at most 200 cycles, since a write-back may need the set as well
    waited = 0;
    while ((model.reads_of(held[0]) == reads_before[0] || model.reads_of(held[1]) == reads_before[1]) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    issue(0, base, 3);
    wait_cycles(60);

    // A second write-back of base + 1 while the walk waits, then the held
    // responses one at a time and another landing in the set
    issue(1, base + 1, 4);
    fork
      force_write_back(base + 1);
      begin
        wait_cycles(60);
        u_mdp.hold_lines.delete(0);
        wait_cycles(40);
        u_mdp.hold_lines.delete();
        issue(0, base + 192, 5);
      end
    join
    wait_idle();
    settle();
    issue(0, base, 3);
    issue(1, base + 1, 4);
    issue(0, base + 64, 1);
    wait_idle();

    // Stress: random misses of the four pages and dirty evictions of base + 1
    for (int k = 0; k < 5; k++) begin
      add_new_page(base + 28'(128 * k));
      add_new_page(base + 64 + 28'(128 * k));
      add_new_page(base + 1 + 28'(128 * k));
      pool.push_back(base + 28'(128 * k));
      pool.push_back(base + 64 + 28'(128 * k));
      pool.push_back(base + 1 + 28'(128 * k));
    end
    for (int phase = 0; phase < 2; phase++) begin
      u_mdp.read_delay_min = 20;
      u_mdp.read_delay_max = 80 + 120 * phase;
      u_vfy.delay_max      = 10 + 30 * phase;
      u_vfy.ready_percent  = 90 - 30 * phase;
      random_traffic(pool, 120, 50, 4, 6, 8);
      wait_idle();
    end
    u_mdp.read_delay_min = 3;
    u_mdp.read_delay_max = 24;
    u_vfy.delay_max      = 12;
    u_vfy.ready_percent  = 80;
    settle();
    if (model.failures == failures)
      $display("CEX 2 passed: no walk verifies with a counter copied before a write-back bumped it");
  endtask

  // ==========================================================================
  // Run 3: walks with shared ancestors and stalled verification
  // ==========================================================================
  task automatic test_walks();
    bit [27:0] pool [$];
    bit [27:0] stalled [16];
    bit [27:0] spread [16];
    bit [27:0] mirror_pages [$];
    bit [27:0] copy_pages [5] = '{0, 1, 64, 128, 192};
    longint    responses;

    add_page(0, 1);
    add_page(7, 1);
    add_page(8, 1);
    add_page(64, 1);
    add_page(28'h1007, 1);
    add_page(28'h1008, 1);
    add_page(28'h2000, 1);
    add_page(28'h2008, 1);
    add_page(28'h3000, 1);
    add_page(28'h3040, 1);
    for (int a = 1; a < 8; a++) begin
      mirror_pages.push_back(28'(73 * a));
      add_page(28'(73 * a), 1);
    end
    mirror_pages.push_back(28'h0001_049);
    mirror_pages.push_back(28'h0500_16d);
    add_page(28'h0001_049, 1);
    add_page(28'h0500_16d, 1);
    for (int k = 0; k < 16; k++) begin
      stalled[k] = 28'h0004_0000 + 28'((k / 4) * 28'h9248) + 28'(k % 4) + 28'(k / 4 * 28'h10_0000);
      add_page(stalled[k], k % 4 != 3);
    end
    for (int k = 0; k < 16; k++) begin
      spread[k] = 28'h0006_0000 + 28'(k * 28'h41);
      add_page(spread[k], 1);
    end
    foreach (copy_pages[i]) add_page(28'h0200_0000 + copy_pages[i], 1);
    start_test();

    // Leaves 0, 7, 8 and 64 missing together
    hold_offers = 1;
    issue(0, 0, 1);
    issue(1, 7, 2);
    issue(0, 8, 3);
    issue(1, 64, 4);
    release_together();
    wait_idle();
    issue(1, 0, 1);
    issue(0, 7, 2);
    issue(1, 8, 3);
    issue(0, 64, 4);
    wait_idle();

    // The same pairs again under other L2 and L3 nodes
    hold_offers = 1;
    issue(0, 28'h1007, 0);
    issue(1, 28'h1008, 0);
    release_together();
    hold_offers = 1;
    issue(0, 28'h2000, 0);
    issue(1, 28'h2008, 0);
    release_together();
    hold_offers = 1;
    issue(0, 28'h3000, 0);
    issue(1, 28'h3040, 0);
    release_together();
    wait_idle();

    // Sixteen cold walks held at the verify port
    responses = model.responses;
    u_vfy.hold_ready = 1;
    for (int k = 0; k < 16; k++) issue(k % 2, stalled[k], k);
    wait_cycles(500);
    begin
      int verified_free;
      verified_free = 0;
      for (int k = 0; k < 16; k++) if (k % 4 == 3) verified_free++;
      if (model.responses - responses > verified_free)
        model.fail($sformatf("%0d lookups answered while the verify port was stalled",
                             model.responses - responses));
    end
    u_vfy.hold_ready = 0;
    wait_idle();
    for (int k = 0; k < 16; k++) issue(1 - k % 2, stalled[k], k + 1);
    wait_idle();

    // Sixteen walks under sixteen L1 nodes, every one fetching its own line
    responses = model.responses;
    u_vfy.hold_ready = 1;
    for (int k = 0; k < 16; k++) issue(k % 2, spread[k], k);
    wait_cycles(500);
    if (model.responses != responses)
      model.fail($sformatf("%0d lookups answered while the verify port was stalled", model.responses - responses));
    u_vfy.hold_ready = 0;
    wait_idle();
    for (int k = 0; k < 16; k++) issue(1 - k % 2, spread[k], k);
    wait_idle();

    // Pages whose index bits 5:0 equal bits 8:3, page 0 among them
    mirror_pages.push_back(0);
    hold_offers = 1;
    foreach (mirror_pages[i]) issue(i % 2, mirror_pages[i], i);
    release_together();
    wait_idle();
    foreach (mirror_pages[i]) issue(1 - i % 2, mirror_pages[i], i);
    wait_idle();

    foreach (mirror_pages[i]) pool.push_back(mirror_pages[i]);
    foreach (stalled[i]) pool.push_back(stalled[i]);
    foreach (spread[i]) pool.push_back(spread[i]);
    random_traffic(pool, 400, 40, 3);
    wait_idle();

    // Eight walks at once, each up to its own zero root
    for (int round = 0; round < 2; round++) begin
      hold_offers = 1;
      for (int r = 8; r < 16; r++) begin
        add_new_page({4'(r), 22'd0, 2'(r)});
        issue(r % 2, {4'(r), 22'd0, 2'(r)}, round);
      end
      release_together();
      wait_idle();
    end

    cex_walk_copy_across_write_back(28'h0200_0000);
    finish_test();
  endtask

  // ==========================================================================
  // Model-check counterexamples and replacement order, run 4
  // ==========================================================================
  // First write-back under a zero root: the leaf-MAC line and the nodes are
  // taken as zeros and written, never read
  task automatic cex_first_write_back();
    bit [27:0] page;
    int        failures;
    failures = model.failures;
    page = 28'h100_0001;
    lone_access(1, page);
    for (int k = 1; k <= 4; k++) lone_access(1, page + 28'(128 * k));
    settle();
    if (model.reads_of(meta_addr(REGION_LEAF_MAC, page >> 3)) != 0 || model.writes_of(meta_addr(REGION_LEAF_MAC, page >> 3)) == 0)
      model.fail("first write-back: leaf-MAC line read, or never written");
    for (int k = 1; k <= 8; k++) begin
      bit [31:0] node;
      node = meta_addr(k + 1, page >> (3 * k));
      if (model.reads_of(node) != 0 || model.writes_of(node) == 0)
        model.fail($sformatf("first write-back: L%0d node read, or never written", k));
    end

    // A sibling under the same L1 node, whose counters are now non-zero
    lone_access(1, page + 4);
    for (int k = 1; k <= 4; k++) lone_access(1, page + 4 + 28'(128 * k));
    lone_access(0, page, 0);
    lone_access(0, page + 4, 0);
    settle();
    if (model.failures == failures)
      $display("CEX 3 passed: first write-back on a fresh tree reads no line before its first write");
  endtask

  // A read of the page behind the write that evicts it, swept across the
  // write-back window, with sign responses held 1 to 50 cycles
  task automatic cex_miss_behind_write_back();
    int     raced [2];
    int     failures;
    failures = model.failures;
    model.log_lookups = 1;
    u_mdp.read_delay_min = 2;
    u_mdp.read_delay_max = 6;
    u_vfy.delay_max      = 3;
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 12; i++) begin
        bit [27:0] victim;
        bit [27:0] last;
        int        count_before;
        int        gap;
        int        sign;
        lookup     read;
        lookup     evicting;
        victim = 28'h100_0000 + 28'(2 * round) + 28'(4 * i);
        sign   = 1 + (17 * i + 5 * round) % 50;
        u_vfy.sign_delay = sign;
        if (round == 0) begin
          // Zero counters: four ways filled in order leave way 0 the victim
          lone_access(1, victim);
          for (int k = 1; k <= 3; k++) lone_access(1, victim + 28'(128 * k));
          last = victim + 28'(128 * 4);
        end else begin
          // Non-zero counters: written back once, read back, written again
          lone_access(1, victim);
          for (int k = 1; k <= 4; k++) lone_access(1, victim + 28'(128 * k));
          lone_access(0, victim);
          lone_access(1, victim);
          aim_plru(victim, 1);
          last = victim + 28'(128 * 5);
        end
        add_new_page(last);
        // The fifth page's write answers once the victim's tag is dropped
        gap = 8 * (i % 4) + (i / 4);
        count_before = model.writes_of(leaf_addr(victim));
        issue(1, last, 0);
        wait_idle();
        issue(0, victim, 0, gap);
        wait_idle();
        issue(1, victim, 0);
        wait_idle();
        settle();
        read     = last_lookup(0, victim);
        evicting = last_lookup(1, last);
        if (model.writes_of(leaf_addr(victim)) > count_before && read != null && evicting != null) begin
          if (read.response_cycle - read.accept_cycle > 20 && read.accept_cycle < model.write_cycle[leaf_addr(victim)])
            raced[round]++;
        end
        trackers.delete({victim[1:0], victim[6:2]});
        model.lookup_log.delete();
      end
    end
    model.log_lookups = 0;
    u_vfy.sign_delay  = -1;
    u_mdp.read_delay_min = 3;
    u_mdp.read_delay_max = 24;
    u_vfy.delay_max      = 12;
    for (int round = 0; round < 2; round++)
      if (raced[round] < 3)
        model.fail($sformatf("only %0d reads missed while their page was being written back (%s counters)",
                             raced[round], round ? "non-zero" : "zero"));
    if (model.failures == failures)
      $display("CEX 1 passed: a miss waits for its own write-back (%0d and %0d of 12 reads in the window, zero and non-zero counters)",
               raced[0], raced[1]);
  endtask

  // A read miss of one page swept across the write-back of another page under
  // the same L1 node, whose leaf lands in the node's set
  task automatic cex_bump_against_reservation(bit [27:0] near, bit [27:0] dirty_page);
    int     failures;
    int     next_near;
    int     next_dirty;
    longint delta;
    longint delta_first;
    longint delta_low;
    longint delta_high;
    int     close;
    failures   = model.failures;
    close      = 0;
    delta_low  = 1 << 30;
    delta_high = -(1 << 30);
    u_mdp.read_delay_min = 8;
    u_mdp.read_delay_max = 8;
    u_vfy.delay_min      = 4;
    u_vfy.delay_max      = 4;
    u_vfy.ready_percent  = 100;
    lone_access(0, near);
    lone_access(1, dirty_page);
    for (int k = 1; k <= 3; k++) begin
      lone_access(0, near + 28'(128 * k));
      lone_access(1, dirty_page + 28'(128 * k));
    end
    next_near  = 4;
    next_dirty = 4;
    for (int j = 0; j < 32; j++) begin
      bit [27:0] crowd;
      bit [27:0] evicted;
      bit        evicted_dirty;
      int        need;
      int        reads_before;
      int        writes_before;
      bit        seen;

      // Near page out of its bank, the dirty page next in line for eviction
      aim_plru(near, 0);
      lone_access(0, near + 28'(128 * next_near++));
      if (tracker_of(near).find(near) >= 0) model.fail("near page still cached before its sweep step");
      lone_access(1, dirty_page);
      aim_plru(dirty_page, 1);

      // Eviction and read, offset so that the leaf read meets the leaf sign
      crowd = dirty_page + 28'(128 * next_dirty++);
      add_new_page(crowd);
      void'(tracker_of(crowd).access(crowd, 1, evicted, evicted_dirty));
      if (evicted != dirty_page) model.fail("dirty page not the PLRU victim before its sweep step");
      void'(tracker_of(near).access(near, 0, evicted, evicted_dirty));
      need = (j == 0) ? 0 : int'(-30 + 2 * j - delta_first);
      reads_before  = model.reads_of(leaf_addr(near));
      writes_before = model.writes_of(leaf_addr(dirty_page));
      issue(1, crowd, 0, need < 0 ? -need : 0);
      issue(0, near, j % 64, need > 0 ? need : 0);
      wait_idle();
      wait_write_back(dirty_page, writes_before, 4000, seen);
      if (!seen) model.fail($sformatf("page 0x%0h not written back in sweep step %0d", dirty_page, j));
      if (model.reads_of(leaf_addr(near)) == reads_before) begin
        model.fail($sformatf("page 0x%0h did not miss in sweep step %0d", near, j));
      end else begin
        delta = model.read_cycle[leaf_addr(near)] - model.sign_cycle[{4'd0, dirty_page}];
        if (j == 0) delta_first = delta;
        if (delta >= -10 && delta <= 10) close++;
        if (delta < delta_low) delta_low = delta;
        if (delta > delta_high) delta_high = delta;
      end
      settle();

      // Both pages read again
      lone_access(0, near, j % 64);
      lone_access(0, dirty_page, j % 64);
    end
    u_mdp.read_delay_min = 3;
    u_mdp.read_delay_max = 24;
    u_vfy.delay_min      = 1;
    u_vfy.delay_max      = 12;
    u_vfy.ready_percent  = 80;
    if (delta_low > -10 || delta_high < 10 || close < 2)
      model.fail($sformatf("leaf read %0d to %0d cycles from the other leaf's sign, %0d steps within 10 cycles",
                           delta_low, delta_high, close));
    if (model.failures == failures)
      $display("CEX 4 passed: a bump never takes a fresh reservation (leaf read %0d to %0d cycles from the other leaf's sign, %0d steps within 10)",
               delta_low, delta_high, close);
  endtask

  // The victim of a dirty eviction loses its key entry while its leaf stays
  // cached, and a read of it is swept across the cycles in which the install
  // engine drops its tag. A read that saw the old tag and allocates its miss
  // buffer after the drop must fetch the leaf behind its write-back. The
  // crowding page's leaf read is held and released at a known cycle with
  // every delay fixed, so each step repeats one schedule with the read a
  // cycle later.
  task automatic race_eviction_key_miss(bit [27:0] crowd_pages [$], int first_offset);
    int failures;
    int met;
    failures = model.failures;
    met      = 0;
    u_mdp.read_delay_min   = 6;
    u_mdp.read_delay_max   = 6;
    u_mdp.credit_delay_min = 2;
    u_mdp.credit_delay_max = 2;
    u_vfy.delay_min        = 3;
    u_vfy.delay_max        = 3;
    u_vfy.ready_percent    = 100;
    foreach (crowd_pages[j]) begin
      bit [27:0] crowd;
      bit [27:0] victim;
      bit [27:0] evicted;
      bit        evicted_dirty;
      int        key_reads;
      int        victim_writes;
      int        crowd_reads;
      int        waited;
      lookup     read;
      crowd  = crowd_pages[j];
      victim = crowd - 28'(512);

      // Victim dirty, PLRU-aimed, key entry dropped
      lone_access(1, victim);
      for (int k = 1; k <= 3; k++) lone_access(1, victim + 28'(128 * k));
      aim_plru(victim, 1);
      apb_write(REG_KID_PAGE, {4'd0, victim});
      apb_write(REG_KID_CMD, 1);
      wait_status(2, 0);
      settle();

      // Crowding write, held at its leaf read
      void'(tracker_of(crowd).access(crowd, 1, evicted, evicted_dirty));
      if (evicted != victim) model.fail($sformatf("page 0x%0h not the PLRU victim of race step %0d", victim, j));
      key_reads     = model.reads_of(meta_addr(REGION_KEY, victim >> 4));
      victim_writes = model.writes_of(leaf_addr(victim));
      crowd_reads   = model.reads_of(leaf_addr(crowd));
      u_mdp.hold_lines.push_back(leaf_addr(crowd));
      issue(1, crowd, 0);
      waited = 0;
      while (model.reads_of(leaf_addr(crowd)) == crowd_reads && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(40);
      model.log_lookups = 1;
      u_mdp.hold_lines.delete();
      wait_cycles(first_offset + j);
      issue(0, victim, j);
      wait_idle();
      settle();
      model.log_lookups = 0;

      // The victim was written back, its read missed the key and came back
      // after the write-back's leaf write
      read = last_lookup(0, victim);
      model.lookup_log.delete();
      if (model.reads_of(meta_addr(REGION_KEY, victim >> 4)) == key_reads)
        model.fail($sformatf("page 0x%0h found its invalidated key entry in race step %0d", victim, j));
      if (read != null && model.writes_of(leaf_addr(victim)) > victim_writes &&
          read.accept_cycle < model.write_cycle[leaf_addr(victim)])
        met++;
      trackers.delete({victim[1:0], victim[6:2]});
    end
    u_mdp.read_delay_min   = 3;
    u_mdp.read_delay_max   = 24;
    u_mdp.credit_delay_min = 1;
    u_mdp.credit_delay_max = 6;
    u_vfy.delay_min        = 1;
    u_vfy.delay_max        = 12;
    u_vfy.ready_percent    = 80;
    if (met < crowd_pages.size() / 2)
      model.fail($sformatf("only %0d of %0d race steps read the victim before its write-back", met, crowd_pages.size()));
    if (model.failures == failures)
      $display("Eviction race passed: %0d of %0d victim reads with a key miss accepted before the victim's leaf write",
               met, crowd_pages.size());
  endtask

  // Everything offered has been accepted, and all but a few lookups answered
  task automatic wait_answered(int left, int limit = 4000);
    int waited;
    waited = 0;
    while (!(drivers_idle() && model.outstanding_count() <= left) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // A write-back bumps one counter at each level on its way up, and a walk
  // that has copied a counter of that level while it reserves the line below
  // must drop the reservation and copy the counter again. Walks 0 and 1 are
  // held at their leaf reads so that the walk under test is walk 2. It reads
  // the L8 node of a root that nothing else uses, and that read is held
  // until the write-back has written its L5 node. The release moves by one
  // cycle a step, so that the walk's lookup of its L7 node meets the bump of
  // an L7 counter in some steps. A walk that drops its reservation reads its
  // L7 node later than one that does not.
  task automatic bump_against_walk_2(bit [27:0] dirty_pages [$], bit [27:0] walk_pages [$],
                                     bit [27:0] hold_pages [$], int first_offset);
    int     failures;
    longint delays [$];
    longint shortest;
    int     dropped;
    failures = model.failures;
    u_mdp.read_delay_min   = 6;
    u_mdp.read_delay_max   = 6;
    u_mdp.credit_delay_min = 2;
    u_mdp.credit_delay_max = 2;
    u_vfy.delay_min        = 3;
    u_vfy.delay_max        = 3;
    u_vfy.ready_percent    = 100;
    foreach (dirty_pages[j]) begin
      bit [27:0] dirty;
      bit [27:0] crowd;
      bit [27:0] walker;
      bit [27:0] evicted;
      bit        evicted_dirty;
      bit [31:0] held [3];
      bit [31:0] trigger;
      bit [31:0] below;
      int        reads [3];
      int        writes;
      int        waited;
      longint    released;
      dirty   = dirty_pages[j];
      crowd   = dirty + 28'(512);
      walker  = walk_pages[j];
      trigger = meta_addr(6, dirty >> 15);
      below   = meta_addr(8, walker >> 21);

      lone_access(1, dirty);
      for (int k = 1; k <= 3; k++) lone_access(1, dirty + 28'(128 * k));
      aim_plru(dirty, 1);
      settle();
      void'(tracker_of(crowd).access(crowd, 1, evicted, evicted_dirty));
      add_new_page(crowd);

      // Walks 0 and 1 held, then the crowding write evicts the dirty page
      held[0] = leaf_addr(hold_pages[2 * j]);
      held[1] = leaf_addr(hold_pages[2 * j + 1]);
      held[2] = meta_addr(9, walker >> 24);
      foreach (held[i]) begin
        reads[i] = model.reads_of(held[i]);
        u_mdp.hold_lines.push_back(held[i]);
      end
      writes = model.writes_of(trigger);
      issue(0, hold_pages[2 * j], 0);
      issue(1, hold_pages[2 * j + 1], 0);
      for (int i = 0; i < 2; i++) begin
        waited = 0;
        while (model.reads_of(held[i]) == reads[i] && waited < 3000) begin
          @(posedge clk);
          waited++;
        end
      end
      issue(1, crowd, 0);
      wait_answered(2);

      // Walk 2 waits at its L8 node until the L5 node has been written
      issue(0, walker, j);
      waited = 0;
      while ((model.reads_of(held[2]) == reads[2] || model.writes_of(trigger) == writes) && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      if (model.writes_of(trigger) == writes || model.reads_of(held[2]) == reads[2])
        model.fail($sformatf("walk of page 0x%0h never met the write-back of page 0x%0h", walker, dirty));
      wait_cycles(first_offset + j);
      u_mdp.hold_lines.delete(2);
      released = cycle;
      wait_answered(2);
      u_mdp.hold_lines.delete();
      wait_idle();
      settle();
      if (model.read_cycle.exists(below) && model.read_cycle[below] > released)
        delays.push_back(model.read_cycle[below] - released);
      else
        model.fail($sformatf("walk of page 0x%0h read no L7 node after its release", walker));
      trackers.delete({dirty[1:0], dirty[6:2]});
    end
    u_mdp.read_delay_min   = 3;
    u_mdp.read_delay_max   = 24;
    u_mdp.credit_delay_min = 1;
    u_mdp.credit_delay_max = 6;
    u_vfy.delay_min        = 1;
    u_vfy.delay_max        = 12;
    u_vfy.ready_percent    = 80;
    shortest = delays.size() > 0 ? delays.min()[0] : 0;
    dropped  = 0;
    foreach (delays[j]) if (delays[j] >= shortest + 4) dropped++;
    if (dropped == 0)
      model.fail($sformatf("no walk dropped a reservation for a bumped counter (L7 read %0d cycles after release)", shortest));
    if (model.failures == failures)
      $display("CEX 2 passed as walk 2: %0d of %0d walks copied their L7 counter again after a bump", dropped, delays.size());
  endtask

  // ==========================================================================
  // Victims beside a pinned leaf
  // ==========================================================================
  // The PLRU way of a full set holds a page whose miss buffer waits for its
  // key table line, and a fifth page of the set is installed meanwhile. The
  // pinned page must stay. A lone clean way must go without a write-back,
  // and with no clean way left exactly one of the other dirty pages is
  // written back. Which dirty way goes is not fixed, so the tracker learns
  // it from the write-back.
  task automatic pinned_victims();
    int        set_bank [6]     = '{0, 1, 2, 3, 0, 1};
    int        set_index [6]    = '{12, 20, 14, 22, 15, 27};
    int        pinned_way [6]   = '{0, 3, 1, 0, 2, 0};
    bit [3:0]  dirty_ways [6]   = '{4'b1010, 4'b0101, 4'b1100, 4'b1110, 4'b1111, 4'b1111};
    bit        pinned_write [6] = '{0, 0, 1, 0, 1, 1};
    bit        crowd_write [6]  = '{0, 1, 0, 1, 0, 1};
    int        failures;
    int        clean_cases;
    int        dirty_cases;
    failures    = model.failures;
    clean_cases = 0;
    dirty_cases = 0;
    foreach (set_bank[v]) begin
      bit [27:0]  base;
      bit [27:0]  pinned;
      bit [27:0]  crowd;
      bit [31:0]  key_line;
      set_tracker tracker;
      int         pin;
      int         key_reads;
      int         write_backs;
      int         leaf_writes [4];
      int         clean [$];
      int         written [$];
      int         victim;
      int         waited;
      bit [31:0]  misses_before;
      bit [31:0]  misses_after;
      base    = 28'h0a0_0000 + 28'(set_bank[v]) + 28'(set_index[v] << 2);
      crowd   = crowd_page(base, 4);
      tracker = tracker_of(base);

      // Ways 0 to 3 filled in order, PLRU bits aimed at the pinned way
      for (int k = 0; k < 4; k++) lone_access(dirty_ways[v][k], crowd_page(base, k));
      pin    = pinned_way[v];
      pinned = tracker.page[pin];
      aim_plru(pinned, 0);
      apb_write(REG_KID_PAGE, {4'd0, pinned});
      apb_write(REG_KID_CMD, 1);
      wait_status(2, 0);
      settle();

      // Pinned page held at its key table read
      key_line  = meta_addr(REGION_KEY, pinned >> 4);
      key_reads = model.reads_of(key_line);
      u_mdp.hold_lines.push_back(key_line);
      issue(pinned_write[v], pinned, 2 * v);
      waited = 0;
      while (model.reads_of(key_line) == key_reads && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      if (model.reads_of(key_line) == key_reads)
        model.fail($sformatf("page 0x%0h never read its key table line after the invalidation", pinned));

      // Fifth page installed while the PLRU way is pinned
      write_backs = model.write_backs;
      for (int w = 0; w < 4; w++) leaf_writes[w] = model.writes_of(leaf_addr(tracker.page[w]));
      apb_read(REG_MISSES, misses_before);
      add_new_page(crowd);
      issue(crowd_write[v], crowd, v);
      wait_answered(1);
      if (model.outstanding_count() != 1)
        model.fail($sformatf("page 0x%0h not answered while page 0x%0h was pinned", crowd, pinned));
      u_mdp.hold_lines.delete();
      wait_idle();
      settle();

      // Victim: the lone clean way, else the one dirty page written back
      clean.delete();
      written.delete();
      for (int w = 0; w < 4; w++) begin
        if (w != pin && !tracker.dirty[w]) clean.push_back(w);
        if (model.writes_of(leaf_addr(tracker.page[w])) != leaf_writes[w]) written.push_back(w);
      end
      foreach (written[i])
        if (written[i] == pin)
          model.fail($sformatf("pinned page 0x%0h written back by the install of page 0x%0h", pinned, crowd));
      if (clean.size() == 1) begin
        victim = clean[0];
        clean_cases++;
        if (model.write_backs != write_backs)
          model.fail($sformatf("install of page 0x%0h wrote back a dirty leaf while way %0d was clean",
                               crowd, victim));
      end else begin
        victim = written.size() > 0 ? written[0] : -1;
        dirty_cases++;
        if (model.write_backs - write_backs != 1 || written.size() != 1 || victim == pin)
          model.fail($sformatf("install of page 0x%0h beside pinned page 0x%0h: %0d write-backs, %0d leaves written",
                               crowd, pinned, model.write_backs - write_backs, written.size()));
      end
      if (victim < 0) begin
        trackers.delete({base[1:0], base[6:2]});
        continue;
      end

      // Install, then the pinned page's replay, in the tracker
      tracker.page[victim]  = crowd;
      tracker.valid[victim] = 1;
      tracker.dirty[victim] = crowd_write[v];
      tracker.touch(victim);
      tracker.touch(pin);
      if (pinned_write[v]) tracker.dirty[pin] = 1;

      // Every page left in the set hits
      for (int w = 0; w < 4; w++) lone_access(0, tracker.page[w], v);
      apb_read(REG_MISSES, misses_after);
      expect_delta(misses_before, misses_after, 1,
                   $sformatf("leaf walks around the install of page 0x%0h", crowd));
      trackers.delete({base[1:0], base[6:2]});
    end
    if (model.failures == failures)
      $display("Pinned victims passed: %0d lone clean ways taken, %0d dirty victims beside the pinned PLRU way",
               clean_cases, dirty_cases);
  endtask

  // Key-ID cache: three pages of each of eight sets, in an order that tells
  // LRU apart and hits both ways
  task automatic key_lru_order();
    bit [27:0] pages [8][3];
    bit [27:0] way_page [8][2];
    bit        way_valid [8][2];
    bit        replace [8];
    int        order [12] = '{0, 1, 1, 0, 2, 2, 0, 1, 2, 1, 0, 0};
    int        reads [8];
    for (int s = 0; s < 8; s++) begin
      replace[s]   = 0;
      way_valid[s] = '{0, 0};
      for (int i = 0; i < 3; i++) begin
        pages[s][i] = 28'h400_0003 + 28'((4 + 32 * s) << 2) + 28'(1024 * i);
        add_new_page(pages[s][i]);
      end
    end
    foreach (order[n]) begin
      for (int s = 0; s < 8; s++) begin
        reads[s] = model.reads_of(meta_addr(REGION_KEY, pages[s][order[n]] >> 4));
        issue(s % 2, pages[s][order[n]], n);
      end
      wait_idle();
      for (int s = 0; s < 8; s++) begin
        bit [27:0] page;
        int        way;
        page = pages[s][order[n]];
        way  = -1;
        for (int w = 0; w < 2; w++) if (way_valid[s][w] && way_page[s][w] == page) way = w;
        if ((model.reads_of(meta_addr(REGION_KEY, page >> 4)) != reads[s]) != (way < 0))
          model.fail($sformatf("key entry of page 0x%0h %s at step %0d, LRU order says %s", page,
                               way < 0 ? "hit" : "read again", n, way < 0 ? "miss" : "hit"));
        if (way < 0) begin
          way = replace[s];
          way_page[s][way]  = page;
          way_valid[s][way] = 1;
        end
        replace[s] = !way[0];
      end
    end
  endtask

  // ==========================================================================
  // Run 4: counter-cache and node-cache evictions
  // ==========================================================================
  task automatic check_evictions(int write_backs, int leaf_reads, string what);
    if (model.write_backs - write_backs < 5 || model.leaf_reads - leaf_reads < 5)
      model.fail($sformatf("%s forced only %0d write-backs and %0d leaf reads; the set-conflict stimulus did not evict",
                           what, model.write_backs - write_backs, model.leaf_reads - leaf_reads));
  endtask

  task automatic test_evict();
    bit [27:0] counter_set [5];
    bit [27:0] node_set [8];
    bit [27:0] race_pages [$];
    bit [27:0] bump_dirty [$];
    bit [27:0] bump_walk [$];
    bit [27:0] bump_hold [$];
    int        write_backs;
    int        leaf_reads;

    for (int k = 0; k < 5; k++) begin
      counter_set[k] = crowd_page(28'h0000_0c1, k);
      add_page(counter_set[k], k < 2);
    end
    for (int k = 0; k < 8; k++) begin
      node_set[k] = 28'h0000_0003 + 28'(512 * k);
      add_page(node_set[k], k % 2);
    end
    add_page(28'h0300_0049, 1);
    add_page(28'h0300_0048, 1);
    for (int j = 0; j < 10; j++) begin
      race_pages.push_back(28'h0500_0054 + 28'(4 * j) + 28'(512));
      add_page(race_pages[j], 1);
    end
    for (int j = 0; j < 8; j++) begin
      bump_dirty.push_back(28'h0600_0009 + 28'(4 * j));
      add_page(bump_dirty[j] + 28'(512), 1);
      bump_walk.push_back(28'h0800_0003 + 28'(j << 24));
      add_page(bump_walk[j], 1);
      bump_hold.push_back(28'h0700_002a + 28'(64 * j));
      bump_hold.push_back(28'h0700_0037 + 28'(64 * j));
      add_page(bump_hold[2 * j], 1);
      add_page(bump_hold[2 * j + 1], 1);
    end
    start_test();

    // One page at a time, each waiting for the one before
    write_backs = model.write_backs;
    leaf_reads  = model.leaf_reads;
    for (int i = 0; i < 30; i++) begin
      issue(1, counter_set[i % 5], i % 64);
      wait_idle();
    end
    settle();
    check_evictions(write_backs, leaf_reads, "sequential counter-set stream");

    // Pipelined, with reads of every written line behind
    write_backs = model.write_backs;
    leaf_reads  = model.leaf_reads;
    for (int i = 0; i < 60; i++) begin
      issue(1, counter_set[i % 5], (i * 7) % 64);
      if (i % 3 == 0) issue(0, counter_set[(i + 2) % 5], (i * 7) % 64);
    end
    wait_idle();
    settle();

    // Node-cache pressure: L1 nodes and leaf-MAC lines 64 apart
    write_backs = model.write_backs;
    leaf_reads  = model.leaf_reads;
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < 8; k++) begin
        issue(1, node_set[k], round * 3 + k);
        issue(0, node_set[(k + 3) % 8], round * 3 + k, 2);
      end
      if (round % 2 == 1) wait_idle();
    end
    wait_idle();
    settle();
    check_evictions(write_backs, leaf_reads, "node-set stream");

    // Counters survive: every written line read back after refetch
    for (int k = 0; k < 5; k++) for (int j = 0; j < 64; j += 3) issue(0, counter_set[k], j);
    for (int k = 0; k < 8; k++) for (int j = 0; j < 24; j++) issue(1 - (j % 2), node_set[k], j);
    wait_idle();

    // Counterexamples of the model check, replacement orders, pinned victims
    key_lru_order();
    cex_first_write_back();
    cex_miss_behind_write_back();
    cex_bump_against_reservation(28'h0300_0049, 28'h0300_0048);
    race_eviction_key_miss(race_pages, 24);
    bump_against_walk_2(bump_dirty, bump_walk, bump_hold, 16);
    pinned_victims();
    finish_test();
  endtask

  // ==========================================================================
  // Run 5: minor overflow and the re-encryption entry
  // ==========================================================================
  task automatic rewrite_page(bit [27:0] page, int skip = -1);
    for (int j = 0; j < 64; j++) begin
      if (j != skip) issue(1, page, j);
      if (j < 63) issue(0, page, j + 1);
    end
    wait_idle();
  endtask

  task automatic test_overflow();
    bit [27:0] p;
    bit [27:0] q;
    bit [27:0] r;
    bit [27:0] t;
    longint overflows;
    longint retries;
    longint frees;

    p = 28'h0000_0a2;
    q = 28'h0000_0a6;
    r = 28'h0000_0aa;
    t = 28'h0000_0ae;
    add_page(p, 1, 10);
    add_page(q, 1, 3);
    add_page(r, 1, 0);
    add_page(t, 1, 5);
    add_page(28'h0000_0a1, 1, 7);
    add_page(28'h0000_0a4, 1, 50);
    add_page(28'h0000_0a3, 1, 20);
    start_test();

    // Overflow on a cold page with reads of other lines merged behind it
    overflows = model.overflows;
    hold_offers = 1;
    issue(1, p, 10);
    issue(0, p, 11, 1);
    issue(0, p, 12);
    issue(0, p, 13);
    issue(0, p, 10);
    issue(1, p, 14);
    issue(0, p, 14);
    release_together();
    wait_idle();
    expect_delta(overflows, model.overflows, 1, "overflows of page P");

    // Another page overflowing while the entry is busy
    retries = model.retry_responses;
    issue(1, q, 3);
    wait_idle();
    expect_delta(retries, model.retry_responses, 1, "retries of page Q");

    // The same line overflowing again while its own page holds the entry
    retries = model.retry_responses;
    for (int i = 0; i < 128; i++) issue(1, p, 10);
    wait_idle();
    expect_delta(retries, model.retry_responses, 1, "retries of page P line 10");

    // Overflow in another bank goes ahead
    overflows = model.overflows;
    issue(1, 28'h0000_0a1, 7);
    issue(0, 28'h0000_0a1, 8);
    wait_idle();
    expect_delta(overflows, model.overflows, 1, "overflows in bank 1");

    // Banks 1, 0 and 3: every line read under its old counter, then rewritten
    begin
      bit [27:0] others [3] = '{28'h0000_0a1, 28'h0000_0a4, 28'h0000_0a3};
      int        hot [3]    = '{7, 50, 20};
      for (int i = 1; i < 3; i++) begin
        overflows = model.overflows;
        issue(1, others[i], hot[i]);
        wait_idle();
        expect_delta(overflows, model.overflows, 1, $sformatf("overflows of page 0x%0h", others[i]));
      end
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 64; j++) issue(0, others[i], j);
        wait_idle();
        frees = model.entry_frees;
        rewrite_page(others[i], hot[i]);
        expect_delta(frees, model.entry_frees, 1, $sformatf("entry frees of page 0x%0h", others[i]));
      end
    end

    // Rewrite P line by line until the entry frees, then Q takes it
    frees = model.entry_frees;
    rewrite_page(p, 10);
    expect_delta(frees, model.entry_frees, 1, "entry frees of page P");
    overflows = model.overflows;
    issue(1, q, 3);
    issue(0, q, 4, 1);
    wait_idle();
    expect_delta(overflows, model.overflows, 1, "overflows of page Q");
    rewrite_page(q, 3);

    // Two pages overflowing, the earlier one waiting for its leaf
    issue(0, t, 0);
    wait_idle();
    overflows = model.overflows;
    retries   = model.retry_responses;
    hold_offers = 1;
    issue(1, r, 0);
    issue(1, t, 5);
    release_together();
    wait_idle();
    expect_delta(overflows, model.overflows, 1, "overflows of R and T together");
    expect_delta(retries, model.retry_responses, 1, "retries of R and T together");
    if (model.pages[r].held) begin
      rewrite_page(r, 0);
      issue(1, t, 5);
      wait_idle();
      rewrite_page(t, 5);
    end else begin
      rewrite_page(t, 5);
      issue(1, r, 0);
      wait_idle();
      rewrite_page(r, 0);
    end
    finish_test();
  endtask

  // ==========================================================================
  // Upsets in the bank's SECDED tag words, run 6
  // ==========================================================================
  // The SRAM models flip bits of a stored word that matches the data bits
  // the bench knows. Bits already in error are left out of the match, so an
  // error can be moved within a word. A refill rewrites the word whole.
  bit [44:0] key_errors [bit [27:0]];
  bit [27:0] tag_errors [bit [27:0]];

  function automatic bit [37:0] key_data(bit [27:0] page);
    bit [31:0] entry;
    entry = model.key_entry(page);
    return {page[27:10], entry[17:12], entry[11:0], entry[18], 1'b1};
  endfunction

  // Any bank and way can answer an upset, so every other page whose word can
  // sit at the same address must differ in at least four data bits: one
  // error in that word and two in the target still leave them apart.
  function automatic void check_upset_target(bit [27:0] page, bit key);
    foreach (known_pages[i]) begin
      bit [27:0] other;
      other = known_pages[i];
      if (other == page) continue;
      if (key && other[9:2] == page[9:2] && $countones(key_data(other) ^ key_data(page)) < 4)
        model.fail($sformatf("key-ID words of pages 0x%0h and 0x%0h too close for an upset", page, other));
      if (!key && other[6:2] == page[6:2] && $countones(other[27:7] ^ page[27:7]) < 4)
        model.fail($sformatf("counter tag words of pages 0x%0h and 0x%0h too close for an upset", page, other));
    end
  endfunction

  // Key-ID word: data 37:0, check 43:38, parity 44. Leaves exactly the bits
  // of errors wrong.
  task automatic upset_key(bit [27:0] page, bit [44:0] errors);
    fakeram_256x64_upsets::upset_t upset;
    int unsigned applied;
    bit [44:0]   earlier;
    bit [37:0]   mask;
    check_upset_target(page, 1);
    earlier       = key_errors.exists(page) ? key_errors[page] : '0;
    mask          = ~earlier[37:0];
    upset.address = page[9:2];
    upset.mask    = 64'(mask);
    upset.value   = 64'(key_data(page) & mask);
    upset.flip    = 64'(earlier ^ errors);
    applied = fakeram_256x64_upsets::applied;
    fakeram_256x64_upsets::pending.push_back(upset);
    wait_cycles(2);
    if (fakeram_256x64_upsets::applied == applied) begin
      fakeram_256x64_upsets::pending.delete();
      model.fail($sformatf("no key-ID word of page 0x%0h to upset", page));
    end
    key_errors[page] = errors;
  endtask

  // Counter tag word: data 21:0 ({page[27:7], valid}), check 26:22, parity 27
  task automatic upset_tag(bit [27:0] page, bit [27:0] errors);
    fakeram_32x46_upsets::upset_t upset;
    int unsigned applied;
    bit [27:0]   earlier;
    bit [21:0]   mask;
    check_upset_target(page, 0);
    earlier       = tag_errors.exists(page) ? tag_errors[page] : '0;
    mask          = ~earlier[21:0];
    upset.address = page[6:2];
    upset.mask    = 46'(mask);
    upset.value   = 46'({page[27:7], 1'b1} & mask);
    upset.flip    = 46'(earlier ^ errors);
    applied = fakeram_32x46_upsets::applied;
    fakeram_32x46_upsets::pending.push_back(upset);
    wait_cycles(2);
    if (fakeram_32x46_upsets::applied == applied) begin
      fakeram_32x46_upsets::pending.delete();
      model.fail($sformatf("no counter tag word of page 0x%0h to upset", page));
    end
    tag_errors[page] = errors;
  endtask

  // A single error is corrected before the compare: the lookup hits on its
  // schedule and nothing is read again
  task automatic expect_corrected(bit [27:0] page, int line, bit write, string what);
    int leaf_reads;
    int key_reads;
    leaf_reads = model.reads_of(leaf_addr(page));
    key_reads  = model.reads_of(meta_addr(REGION_KEY, page >> 4));
    issue(write, page, line, 0, 1);
    wait_idle();
    if (model.reads_of(leaf_addr(page)) != leaf_reads || model.reads_of(meta_addr(REGION_KEY, page >> 4)) != key_reads)
      model.fail($sformatf("page 0x%0h fetched again after a single error in its %s", page, what));
  endtask

  // A double error reads as an invalid way: one fetch, then hits again
  task automatic expect_refetch(bit [27:0] page, bit [31:0] line_addr, string what);
    int reads;
    reads = model.reads_of(line_addr);
    issue(0, page, 1);
    wait_idle();
    if (model.reads_of(line_addr) != reads + 1)
      model.fail($sformatf("page 0x%0h read its line %0d times after a double error in its %s, expected once",
                           page, model.reads_of(line_addr) - reads, what));
    issue(0, page, 2, 0, 1);
    wait_idle();
    if (model.reads_of(line_addr) != reads + 1)
      model.fail($sformatf("page 0x%0h missed again after its %s was refilled", page, what));
  endtask

  // Four leaves fill the ways of one counter tag set in order, since an
  // invalid way is taken first. Two key entries of one key-ID set take its
  // ways 0 and 1, and the further pages each take way 0 of a set of their own.
  task automatic sram_upsets(bit [27:0] leaf_pages [4], bit [27:0] key_pages [2], bit [27:0] key_more [$]);
    bit [31:0] misses_before;
    bit [31:0] misses_after;
    int        double_errors;
    int        tag_pairs [4][4][2] = '{'{'{3, 17}, '{0, 27}, '{23, 27}, '{22, 26}},
                                       '{'{1, 20}, '{9, 27}, '{22, 27}, '{24, 25}},
                                       '{'{0, 21}, '{14, 27}, '{26, 27}, '{22, 23}},
                                       '{'{6, 11}, '{21, 27}, '{25, 27}, '{23, 26}}};
    int        key_pairs [4][2]    = '{'{5, 30}, '{1, 44}, '{40, 44}, '{38, 43}};
    int        tag_ends [5]        = '{0, 21, 22, 26, 27};
    int        key_ends [7]        = '{0, 1, 13, 19, 37, 40, 44};
    int        failures;

    failures = model.failures;

    foreach (leaf_pages[w]) begin
      issue(0, leaf_pages[w], 0);
      wait_idle();
    end
    foreach (key_pages[w]) begin
      issue(0, key_pages[w], 0);
      wait_idle();
    end
    foreach (key_more[k]) issue(k % 2, key_more[k], k);
    wait_idle();

    // Counter tags: double errors in every way, on clean leaves only, since
    // a dirty one would come back from DRAM as of its last write-back
    apb_read(REG_MISSES, misses_before);
    double_errors = 0;
    for (int w = 0; w < 4; w++) begin
      for (int p = 0; p < 4; p++) begin
        upset_tag(leaf_pages[w], (28'd1 << tag_pairs[w][p][0]) | (28'd1 << tag_pairs[w][p][1]));
        expect_refetch(leaf_pages[w], leaf_addr(leaf_pages[w]), "counter tag");
        tag_errors.delete(leaf_pages[w]);
        double_errors++;
      end
    end
    apb_read(REG_MISSES, misses_after);
    expect_delta(misses_before, misses_after, double_errors, "MISSES over the counter tag double errors");

    // Single errors at every bit of way 0, and at the ends of the data,
    // check and parity fields in the other ways
    misses_before = misses_after;
    for (int b = 0; b < 28; b++) begin
      upset_tag(leaf_pages[0], 28'd1 << b);
      expect_corrected(leaf_pages[0], b, 0, "counter tag");
      expect_corrected(leaf_pages[0], b, 1, "counter tag");
    end
    for (int w = 1; w < 4; w++) begin
      foreach (tag_ends[i]) begin
        upset_tag(leaf_pages[w], 28'd1 << tag_ends[i]);
        expect_corrected(leaf_pages[w], 2 * i + w, i % 2, "counter tag");
      end
    end
    apb_read(REG_MISSES, misses_after);
    expect_delta(misses_before, misses_after, 0, "MISSES over the counter tag single errors");

    // Key-ID words: single errors at every bit of way 0, some of way 1, and
    // one data bit in way 0 of each further set
    for (int b = 0; b < 45; b++) begin
      upset_key(key_pages[0], 45'd1 << b);
      expect_corrected(key_pages[0], b, b % 2, "key-ID entry");
    end
    foreach (key_ends[i]) begin
      upset_key(key_pages[1], 45'd1 << key_ends[i]);
      expect_corrected(key_pages[1], i, 0, "key-ID entry");
    end
    foreach (key_more[k]) begin
      upset_key(key_more[k], 45'd1 << (2 + 5 * k));
      expect_corrected(key_more[k], k, 1, "key-ID entry");
    end

    // Key-ID double errors. A refill goes to the LRU way and may take the
    // other page's entry, so each page is looked up first.
    for (int p = 0; p < 4; p++) begin
      for (int w = 0; w < 2; w++) begin
        int key_reads;
        key_reads = model.reads_of(meta_addr(REGION_KEY, key_pages[w] >> 4));
        issue(0, key_pages[w], 3);
        wait_idle();
        if (model.reads_of(meta_addr(REGION_KEY, key_pages[w] >> 4)) != key_reads) key_errors.delete(key_pages[w]);
        upset_key(key_pages[w], (45'd1 << key_pairs[p][0]) | (45'd1 << key_pairs[p][1]));
        expect_refetch(key_pages[w], meta_addr(REGION_KEY, key_pages[w] >> 4), "key-ID entry");
        key_errors.delete(key_pages[w]);
      end
    end
    apb_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after the SRAM upsets");
    if (model.failures == failures)
      $display("SRAM upsets passed: %0d double and %0d single errors in counter tags, %0d double and %0d single in key-ID words",
               double_errors, 28 + 3 * $size(tag_ends), 8, 45 + $size(key_ends) + key_more.size());
  endtask

  // ==========================================================================
  // Counter tag double errors, run 6
  // ==========================================================================
  // +upset_bits=1 puts a single error, which the code corrects, in place of
  // the double one. Every lookup must then be answered ok.
  function automatic int tag_upset_bits();
    int bits;
    bits = 2;
    void'($value$plusargs("upset_bits=%d", bits));
    if (bits != 1 && bits != 2) model.fail($sformatf("+upset_bits=%0d, expected 1 or 2", bits));
    return bits;
  endfunction

  function automatic bit [27:0] live_tag_errors();
    if (tag_upset_bits() == 1) return 28'd1 << 3;
    return (28'd1 << 3) | (28'd1 << 17);
  endfunction

  function automatic string bit_list(bit [27:0] errors);
    string text;
    text = "";
    for (int b = 0; b < 28; b++) begin
      if (!errors[b]) continue;
      if (text == "") text = $sformatf("%0d", b);
      else text = $sformatf("%s and %0d", text, b);
    end
    if ($countones(errors) > 1) return {"bits ", text};
    return {"bit ", text};
  endfunction

  // Lands at the first edge that finds the page's word in a tag macro
  task automatic upset_tag_within(bit [27:0] page, bit [27:0] errors, int limit, string what);
    fakeram_32x46_upsets::upset_t upset;
    int unsigned applied;
    int          waited;
    check_upset_target(page, 0);
    upset.address = page[6:2];
    upset.mask    = 46'(22'h3f_ffff);
    upset.value   = 46'({page[27:7], 1'b1});
    upset.flip    = 46'(errors);
    applied = fakeram_32x46_upsets::applied;
    fakeram_32x46_upsets::pending.push_back(upset);
    waited = 0;
    while (fakeram_32x46_upsets::applied == applied && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (fakeram_32x46_upsets::applied == applied) begin
      fakeram_32x46_upsets::pending.delete();
      model.fail($sformatf("no counter tag word of page 0x%0h to upset within %0d cycles", page, limit));
      return;
    end
    $display("[%0t] cycle %0d upset landed: counter tag word of page 0x%0h (%s), %s flipped",
             $realtime, cycle, page, what, bit_list(errors));
  endtask

  // Cycle of the last verify response of each leaf
  bit [32:0] verify_taken [32];
  longint    leaf_verified [bit [27:0]];

  always @(posedge clk) begin
    if (rst_n && vfy_rsp_valid && verify_taken[vfy_rsp_id][32:28] == 0)
      leaf_verified[verify_taken[vfy_rsp_id][27:0]] = cycle;
    if (rst_n && vfy_req_valid && vfy_req_ready)
      verify_taken[vfy_req_id] = {vfy_req_op, vfy_req_level, vfy_req_addr};
  end

  // Registers that the losses must leave alone
  bit [31:0] irq_status_before;
  bit [31:0] error_leaf_before;

  task automatic note_error_registers();
    apb_read(REG_IRQ_STATUS, irq_status_before);
    apb_read(REG_ERROR_LEAF, error_leaf_before);
  endtask

  task automatic expect_error_registers(string what);
    apb_expect(REG_IRQ_STATUS, irq_status_before, {"IRQ_STATUS ", what});
    apb_expect(REG_ERROR_LEAF, error_leaf_before, {"ERROR_LEAF ", what});
    if (apb_irq !== 1'b0) model.fail({"irq high ", what});
  endtask

  // ==========================================================================
  // Pages of the double-error cases
  // ==========================================================================
  // Bank 1: the replayed page in set 0 and a page of set 5 beside it. Bank
  // 0, set 16: the dirty leaf, a clean and a dirty holder of two other ways,
  // and two pages without a leaf, one of them never written back. The
  // upset needs every other page of set 16 four tag bits or more away from
  // the dirty leaf.
  bit [27:0] replay_page;
  bit [27:0] replay_beside;
  bit [27:0] lost_page;
  bit [27:0] holders [$];
  bit [27:0] leafless [2];
  bit [27:0] fill_pages [6];
  bit [27:0] next_set_page;
  bit [27:0] next_bank_page;
  bit [27:0] double_error_leaves [$];

  function automatic void add_double_error_pages();
    replay_page   = 28'h0052_0081;
    replay_beside = 28'h0052_0095;
    lost_page     = 28'h0031_0040;
    holders.delete();
    holders.push_back(lost_page ^ (28'h00f << 7));
    holders.push_back(lost_page ^ (28'h0f2 << 7));
    leafless[0]    = lost_page ^ (28'h00f01 << 7);
    leafless[1]    = lost_page ^ (28'h1c003 << 7);
    next_set_page  = lost_page + 28'd28;
    next_bank_page = holders[0] ^ 28'd1;
    foreach (fill_pages[k]) fill_pages[k] = lost_page + 28'(4 * (k + 1));

    double_error_leaves = '{replay_page, replay_beside, lost_page, holders[0], holders[1], leafless[0]};
    foreach (double_error_leaves[i]) add_page(double_error_leaves[i], 1);
    add_page(leafless[1]);
    add_page(next_set_page);
    add_page(next_bank_page);
    foreach (fill_pages[k]) add_page(fill_pages[k]);
  endfunction

  function automatic bit held_in_set(bit [27:0] page);
    foreach (holders[i]) if (holders[i] == page) return 1;
    return 0;
  endfunction

  // Core reset, then a tree of the double-error pages alone
  // A case that runs at the end of another run: the run's own end checks
  // first, then a core reset into a tree of the case's own pages
  task automatic end_host_run();
    settle();
    check_statistics();
    check_roots_and_tree();
    preload.delete();
  endtask

  task automatic restart_for_case();
    core_reset_pulse(40.0);
    model.preload_tree(preload, source);
    wait_core_live();
    configure();
  endtask

  task automatic fresh_tree();
    line_t leaves [bit [27:0]];
    foreach (double_error_leaves[i]) leaves[double_error_leaves[i]] = preload[double_error_leaves[i]];
    core_reset_pulse(40.0);
    model.preload_tree(leaves, source);
    wait_core_live();
    configure();
  endtask

  // ==========================================================================
  // Double error on a leaf pinned for its replay
  // ==========================================================================
  task automatic double_replay_case();
    bit        double_error;
    bit [31:0] key_line;
    bit [31:0] misses_before;
    bit [31:0] misses_after;
    bit [31:0] errors_before;
    bit [31:0] errors_after;
    bit [27:0] no_holders [$];
    int        first;
    int        answers;
    int        reads_before;
    int        failures;
    page_state held;
    page_state beside;
    lookup     reply;

    double_error = tag_upset_bits() == 2;
    failures     = model.failures;
    model.log_lookups = 1;
    issue(0, replay_beside, 5);
    wait_idle();
    note_error_registers();

    // Cold page with its key table read held, so that its buffer keeps the
    // installed leaf pinned while three requests wait
    key_line = meta_addr(REGION_KEY, replay_page >> 4);
    u_mdp.hold_lines.push_back(key_line);
    first = model.lookup_log.size();
    hold_offers = 1;
    issue(0, replay_page, 5);
    issue(1, replay_page, 6);
    issue(0, replay_page, 6);
    release_together();
    upset_tag_within(replay_page, live_tag_errors(), 4000, "leaf pinned for its replay");
    if (double_error) model.lose_leaf(replay_page, 0, no_holders);
    if (model.reads_of(key_line) == 0 || model.outstanding_count() != 3)
      model.fail($sformatf("page 0x%0h not waiting for its key entry at the upset; the case cannot run", replay_page));
    reads_before = model.reads_of(leaf_addr(replay_page));
    apb_read(REG_MISSES, misses_before);
    apb_read(REG_ERRORS, errors_before);

    // With no way hit, the data pair keeps its last read on its outputs. A
    // hit on the page beside leaves that page's leaf there.
    issue(0, replay_beside, 5);
    wait_answered(3);
    u_mdp.hold_lines.delete();
    wait_idle();

    // Replays of the buffer
    held   = model.page_of(replay_page);
    beside = model.page_of(replay_beside);
    answers = 0;
    for (int i = first; i < model.lookup_log.size(); i++) begin
      reply = model.lookup_log[i];
      if (reply.page != replay_page) continue;
      answers++;
      $display("double_replay: %s answered status %0d {0x%0h, %0d}, the leaf holds {0x%0h, %0d}, page 0x%0h's leaf {0x%0h, %0d}",
               reply.describe(), reply.status, reply.major, reply.minor, held.major, held.minor[reply.line],
               replay_beside, beside.major, beside.minor[reply.line]);
      if (reply.status != (double_error ? STATUS_INTEGRITY : STATUS_OK))
        model.fail($sformatf("replay after a %s in the leaf's tag answered status %0d, expected %0d: %s",
                             double_error ? "double error" : "single error", reply.status,
                             double_error ? STATUS_INTEGRITY : STATUS_OK, reply.describe()));
    end
    if (answers != 3) model.fail($sformatf("%0d replays of page 0x%0h answered, expected 3", answers, replay_page));
    apb_read(REG_MISSES, misses_after);
    apb_read(REG_ERRORS, errors_after);
    expect_delta(misses_before, misses_after, 0, "MISSES over the replays");
    expect_delta(errors_before, errors_after, double_error ? 3 : 0, "ERRORS over the replays");
    expect_delta(reads_before, model.reads_of(leaf_addr(replay_page)), 0, "leaf reads over the replays");
    expect_error_registers("after the replays");

    // Clean leaf: the next lookup walks and reads it again, the two after
    // it hit
    misses_before = misses_after;
    reads_before  = model.reads_of(leaf_addr(replay_page));
    issue(0, replay_page, 6);
    wait_idle();
    reply = last_lookup(0, replay_page);
    if (reply == null || reply.status != STATUS_OK)
      model.fail($sformatf("page 0x%0h not served again after its replays", replay_page));
    apb_read(REG_MISSES, misses_after);
    expect_delta(misses_before, misses_after, double_error ? 1 : 0, "MISSES after the replays");
    expect_delta(reads_before, model.reads_of(leaf_addr(replay_page)), double_error ? 1 : 0,
                 "leaf reads after the replays");
    issue(1, replay_page, 6, 0, 1);
    issue(0, replay_page, 5, 1, 1);
    wait_idle();
    settle();
    expect_error_registers("after the page was read again");
    if (model.failures == failures)
      $display("Double error on a pinned leaf passed: %s",
               double_error ? "three replays answered integrity error with no counter changed, the page read again"
                            : "corrected, every lookup answered ok");
  endtask

  // ==========================================================================
  // Double error on a dirty leaf
  // ==========================================================================
  int closed_walks;
  int closed_errors;

  // One lookup alone in the set. After a dirty loss a page with no leaf
  // walks, reading its leaf if DRAM holds one, and is answered integrity
  // error once the walk has ended.
  task automatic set_lookup(bit write, bit [27:0] page, int line, bit leaf_in_dram = 1);
    bit     closed;
    int     reads;
    longint verified;
    lookup  reply;
    closed   = tag_upset_bits() == 2 && !held_in_set(page);
    reads    = model.reads_of(leaf_addr(page));
    verified = leaf_verified.exists(page) ? leaf_verified[page] : -1;
    issue(write, page, line, 0, tag_upset_bits() == 2 && !closed);
    wait_idle();
    reply = last_lookup(write, page);
    if (reply == null) begin
      model.fail($sformatf("no response from page 0x%0h", page));
      return;
    end
    if (!closed) begin
      if (reply.status != STATUS_OK)
        model.fail($sformatf("status %0d, expected ok: %s", reply.status, reply.describe()));
      return;
    end
    closed_walks++;
    if (reply.status != STATUS_INTEGRITY) begin
      model.fail($sformatf("status %0d after the set lost a dirty leaf, expected integrity error: %s",
                           reply.status, reply.describe()));
      return;
    end
    closed_errors++;
    expect_delta(reads, model.reads_of(leaf_addr(page)), int'(leaf_in_dram),
                 $sformatf("leaf reads of page 0x%0h for one lookup", page));
    if (leaf_in_dram) begin
      if (!leaf_verified.exists(page) || leaf_verified[page] == verified)
        model.fail($sformatf("no verify of leaf 0x%0h for %s", page, reply.describe()));
      else if (reply.response_cycle <= leaf_verified[page])
        model.fail($sformatf("%s answered in cycle %0d, before its leaf walk ended in cycle %0d",
                             reply.describe(), reply.response_cycle, leaf_verified[page]));
    end
  endtask

  task automatic double_dirty_case();
    bit        double_error;
    bit [70:0] handed [4];
    bit [31:0] misses_before;
    bit [31:0] misses_after;
    bit [31:0] errors_before;
    bit [31:0] errors_after;
    line_t     stored;
    longint    integrity_before;
    int        reads_before;
    int        writes_before;
    int        write_backs;
    int        first;
    int        failures;
    bit [27:0] set_pages [5];

    double_error = tag_upset_bits() == 2;
    failures     = model.failures;
    model.log_lookups = 1;
    note_error_registers();

    // Three ways of the set: clean holder, four lines of the dirty leaf,
    // dirty holder
    issue(0, holders[0], 0);
    wait_idle();
    for (int j = 0; j < 4; j++) begin
      issue(1, lost_page, j);
      wait_idle();
    end
    issue(1, holders[1], 0);
    wait_idle();

    // A page whose line is still in the write buffer takes it from there,
    // which would hide a stale leaf brought back from DRAM. The buffer
    // refills its lowest clean line, which holds the dirty leaf's line, so
    // pages of other sets written one at a time push it out.
    foreach (fill_pages[k]) begin
      issue(1, fill_pages[k], 0);
      wait_idle();
    end
    settle();
    reads_before  = model.reads_of(leaf_addr(lost_page));
    writes_before = model.writes_of(leaf_addr(lost_page));
    stored        = model.read_line(leaf_addr(lost_page));
    if (writes_before != 0)
      model.fail($sformatf("page 0x%0h written back before its upset; the case cannot run", lost_page));
    for (int j = 0; j < 4; j++) begin
      if (!model.handed_out.exists({lost_page, 6'(j)}))
        model.fail($sformatf("no counter handed out for page 0x%0h line %0d; the case cannot run", lost_page, j));
      else handed[j] = model.handed_out[{lost_page, 6'(j)}];
    end

    // Upset
    apb_read(REG_MISSES, misses_before);
    apb_read(REG_ERRORS, errors_before);
    integrity_before = model.integrity_responses;
    closed_walks  = 0;
    closed_errors = 0;
    upset_tag_within(lost_page, live_tag_errors(), 2, "dirty leaf");
    if (double_error) model.lose_leaf(lost_page, 1, holders);

    // Lost leaf, pages without a leaf and the two holders, one at a time
    for (int j = 0; j < 4; j++) begin
      lookup write;
      set_lookup(1, lost_page, j);
      write = last_lookup(1, lost_page);
      if (write != null && write.status == STATUS_OK && {write.major, write.minor} <= handed[j])
        model.fail($sformatf("counter {0x%0h, %0d} of page 0x%0h line %0d not above {0x%0h, %0d}, handed out before the upset",
                             write.major, write.minor, lost_page, j, handed[j][70:7], handed[j][6:0]));
    end
    set_lookup(0, lost_page, 4);
    set_lookup(0, leafless[0], 0);
    set_lookup(1, leafless[1], 0, 0);
    set_lookup(0, holders[0], 1);
    set_lookup(1, holders[1], 1);
    set_lookup(0, holders[1], 1);

    // A read and a write merged into one walk, and a hit beside them. One
    // page at a time, since a same-page request waits in the input slots
    // while both miss buffers are busy and may then walk on its own.
    for (int k = 0; k < 2; k++) begin
      bit [27:0] page;
      page  = k == 0 ? lost_page : leafless[0];
      first = model.lookup_log.size();
      hold_offers = 1;
      issue(0, page, 5 + 2 * k);
      issue(1, page, 6 + 2 * k);
      issue(0, holders[0], 9 + k, 0, double_error);
      release_together();
      wait_idle();
      for (int i = first; i < model.lookup_log.size(); i++) begin
        lookup reply;
        bit    closed;
        reply  = model.lookup_log[i];
        closed = double_error && reply.page != holders[0];
        if (reply.status != (closed ? STATUS_INTEGRITY : STATUS_OK))
          model.fail($sformatf("status %0d, expected %0d: %s", reply.status,
                               closed ? STATUS_INTEGRITY : STATUS_OK, reply.describe()));
        else if (closed) closed_errors++;
      end
      if (model.lookup_log.size() - first != 3)
        model.fail($sformatf("%0d of three lookups answered", model.lookup_log.size() - first));
      if (double_error) closed_walks++;
    end

    // Other sets take leaves, and the set stays closed
    issue(1, next_set_page, 0);
    issue(0, next_bank_page, 0);
    wait_idle();
    if (double_error) closed_walks += 2;
    set_lookup(0, lost_page, 7);

    apb_read(REG_MISSES, misses_after);
    apb_read(REG_ERRORS, errors_after);
    $display("double_dirty seen after the upset: %0d lookups answered integrity error, MISSES +%0d, ERRORS +%0d, leaf 0x%0h read %0d times and written back %0d times",
             closed_errors, misses_after - misses_before, errors_after - errors_before, lost_page,
             model.reads_of(leaf_addr(lost_page)) - reads_before,
             model.writes_of(leaf_addr(lost_page)) - writes_before);
    if (double_error)
      expect_delta(misses_before, misses_after, closed_walks, "MISSES after the set lost a dirty leaf");
    expect_delta(errors_before, errors_after, closed_errors, "ERRORS after the upset");
    expect_delta(integrity_before, model.integrity_responses, closed_errors, "integrity responses after the upset");
    expect_error_registers("after the upset");
    settle();
    check_statistics();
    check_roots_and_tree();
    if (double_error) begin
      expect_delta(writes_before, model.writes_of(leaf_addr(lost_page)), 0, "write-backs of the lost leaf");
      if (model.read_line(leaf_addr(lost_page)) != stored)
        model.fail($sformatf("leaf 0x%0h in DRAM changed after it was lost", lost_page));
    end

    // Core reset and a new tree: the set takes leaves again, five pages so
    // that a dirty way is written back
    core_reset_pulse(40.0);
    wait_core_live();
    configure();
    if (double_error)
      expect_delta(writes_before, model.writes_of(leaf_addr(lost_page)), 0, "write-backs of the lost leaf at the core reset");
    note_error_registers();
    set_pages   = '{lost_page, leafless[0], leafless[1], holders[0], holders[1]};
    write_backs = model.write_backs;
    first       = model.lookup_log.size();
    apb_read(REG_MISSES, misses_before);
    foreach (set_pages[k]) begin
      issue(1, set_pages[k], k);
      wait_idle();
    end
    foreach (set_pages[k]) issue(0, set_pages[k], k);
    wait_idle();
    settle();
    for (int i = first; i < model.lookup_log.size(); i++)
      if (model.lookup_log[i].status != STATUS_OK)
        model.fail($sformatf("status %0d after the core reset: %s", model.lookup_log[i].status,
                             model.lookup_log[i].describe()));
    if (model.lookup_log.size() - first != 10)
      model.fail($sformatf("%0d of ten lookups answered after the core reset", model.lookup_log.size() - first));
    apb_read(REG_MISSES, misses_after);
    if (misses_after - misses_before < 5)
      model.fail($sformatf("MISSES +%0d over five pages of the set after the core reset, expected at least 5",
                           misses_after - misses_before));
    if (model.write_backs == write_backs)
      model.fail("no write-back from the set after the core reset");
    expect_error_registers("after the core reset");
    if (model.failures == failures)
      $display("Double error on a dirty leaf passed: %s",
               double_error ? $sformatf("%0d lookups of set %0d in bank %0d answered integrity error after %0d walks, the holders served, the set served again after the core reset",
                                        closed_errors, lost_page[6:2], lost_page[1:0], closed_walks)
                            : "corrected, every lookup answered ok");
  endtask

  task automatic test_double_dirty();
    add_double_error_pages();
    start_test();
    double_dirty_case();
    finish_test();
  endtask

  task automatic test_double_replay();
    add_double_error_pages();
    start_test();
    double_replay_case();
    finish_test();
  endtask

  // ==========================================================================
  // Leaf verifies seen at the verify port
  // ==========================================================================
  bit        log_leaf_verifies;
  bit [27:0] leaf_verify_page [$];
  longint    leaf_verify_sent [$];
  longint    leaf_verify_answer [$];
  bit        leaf_verify_pass [$];
  int        leaf_verify_open [32];

  always @(posedge clk) begin
    if (!log_leaf_verifies || !rst_n) begin
      leaf_verify_open = '{default: -1};
    end else begin
      if (vfy_rsp_valid && leaf_verify_open[vfy_rsp_id] >= 0) begin
        leaf_verify_answer[leaf_verify_open[vfy_rsp_id]] = cycle;
        leaf_verify_pass[leaf_verify_open[vfy_rsp_id]]   = vfy_rsp_pass;
        leaf_verify_open[vfy_rsp_id] = -1;
      end
      if (vfy_req_valid && vfy_req_ready && !vfy_req_op && vfy_req_level == 0) begin
        leaf_verify_page.push_back(vfy_req_addr);
        leaf_verify_sent.push_back(cycle);
        leaf_verify_answer.push_back(NEVER);
        leaf_verify_pass.push_back(0);
        leaf_verify_open[vfy_req_id] = leaf_verify_page.size() - 1;
      end
    end
  end

  task automatic start_leaf_log();
    leaf_verify_page.delete();
    leaf_verify_sent.delete();
    leaf_verify_answer.delete();
    leaf_verify_pass.delete();
    log_leaf_verifies = 1;
    model.lookup_log.delete();
    model.log_lookups = 1;
  endtask

  // Each leaf verify of a page answers one run of its requests in
  // acceptance order, the first of them accepted before the verify was
  // sent. A request that waited for a free miss buffer makes a miss of its
  // own, so a page can be verified again and pass. Returns the page's
  // integrity errors, or -1 when its verifies cannot explain the answers.
  function automatic int explain_page(bit [27:0] page);
    lookup  requests [$];
    int     verifies [$];
    bit     reach [17][9];
    int     count;
    string  seen;

    foreach (model.lookup_log[i]) begin
      int at;
      if (model.lookup_log[i].page != page) continue;
      at = requests.size();
      while (at > 0 && requests[at - 1].seq > model.lookup_log[i].seq) at--;
      requests.insert(at, model.lookup_log[i]);
    end
    foreach (leaf_verify_page[v]) if (leaf_verify_page[v] == page) verifies.push_back(v);

    if (requests.size() > 16 || verifies.size() > 8) begin
      model.fail($sformatf("page 0x%0h: %0d requests and %0d leaf verifies, too many to explain",
                           page, requests.size(), verifies.size()));
      return -1;
    end

    // reach[i][g]: the first i requests fill misses 0 to g-1 exactly
    foreach (reach[i, g]) reach[i][g] = 0;
    reach[0][0] = 1;
    for (int i = 0; i < requests.size(); i++) begin
      for (int g = 1; g <= verifies.size(); g++) begin
        int  v;
        bit  fits;
        v    = verifies[g - 1];
        fits = requests[i].response_cycle > leaf_verify_answer[v] &&
               ((requests[i].status == STATUS_INTEGRITY) == !leaf_verify_pass[v]);
        if (fits && (reach[i][g] || (reach[i][g - 1] && requests[i].accept_cycle < leaf_verify_sent[v])))
          reach[i + 1][g] = 1;
      end
    end

    count = 0;
    foreach (requests[i]) if (requests[i].status == STATUS_INTEGRITY) count++;
    if (verifies.size() == 0 || !reach[requests.size()][verifies.size()]) begin
      seen = "";
      foreach (verifies[g])
        seen = {seen, $sformatf(" verify %0d-%0d %s;", leaf_verify_sent[verifies[g]],
                                leaf_verify_answer[verifies[g]], leaf_verify_pass[verifies[g]] ? "pass" : "reject")};
      foreach (requests[i])
        seen = {seen, $sformatf(" %s %0d-%0d status %0d;", requests[i].write ? "write" : "read",
                                requests[i].accept_cycle, requests[i].response_cycle, requests[i].status)};
      model.fail($sformatf("page 0x%0h: answers that its leaf verifies do not explain:%s", page, seen));
      return -1;
    end
    return count;
  endfunction

  // ==========================================================================
  // Run 6: verify failures, metadata errors and a replayed leaf
  // ==========================================================================
  // Pages of the sixteen-leaf episode: the same banks and counter sets each
  // time, under other ancestors. The tags are scattered, since a tag a few
  // bits from that of a page that the upsets aim at fails their check.
  localparam int SPREAD_EPISODES = 16;

  function automatic bit [27:0] spread_page(int episode, int k);
    bit [63:0] scatter;
    scatter = (64'(episode) * 64'h85eb_ca6b) & 64'h000f_ffff;
    return 28'h0007_0000 + 28'(scatter << 7) + 28'(k * 28'h41);
  endfunction

  task automatic test_integrity();
    bit [27:0] a;
    bit [27:0] b;
    bit [27:0] c;
    bit [27:0] d;
    bit [27:0] d2;
    bit [27:0] f [5];
    bit [27:0] spread [16];
    bit [27:0] leaves [$];
    bit [27:0] leaf_pages [4];
    bit [27:0] key_pages [2];
    bit [27:0] key_more [$];
    longint    errors;

    a  = 28'h0000_0b0;
    b  = 28'h0000_0b4;
    c  = 28'h0000_0b8;
    d  = 28'h0000_1000;
    d2 = 28'h0000_1008;
    add_page(a, 1);
    add_page(b, 1);
    add_page(c, 1);
    add_page(d, 1);
    add_page(d2, 1);
    for (int k = 0; k < 5; k++) begin
      f[k] = crowd_page(28'h0000_0c5, k);
      add_page(f[k], k == 0);
    end
    for (int episode = 0; episode < SPREAD_EPISODES; episode++)
      for (int k = 0; k < 16; k++) add_page(spread_page(episode, k), 1);
    leaf_pages = '{28'h0090_00d0, 28'h0090_79d0, 28'h0097_82d0, 28'h00e8_03d0};
    foreach (leaf_pages[w]) add_page(leaf_pages[w], 1);
    key_pages[0] = 28'h00a0_0070;
    key_pages[1] = 28'h00a0_0470;
    add_page(key_pages[0]);
    add_page(key_pages[1]);
    for (int k = 0; k < 8; k++) begin
      key_more.push_back(28'h00b0_0000 + 28'(4 * (100 + 7 * k)));
      add_page(key_more[k]);
    end
    start_test();
    irq_allowed = 1;

    // Verify of a leaf rejected: every merged request fails
    errors = model.integrity_responses;
    u_vfy.reject_next.push_back({4'd0, a});
    model.allow_integrity(0, a);
    hold_offers = 1;
    issue(0, a, 1);
    issue(1, a, 2);
    issue(0, a, 3);
    issue(1, a, 2);
    issue(0, a, 2);
    release_together();
    wait_idle();
    expect_delta(errors, model.integrity_responses, 5, "integrity errors of leaf A");
    leaves = '{a};
    check_integrity_episode(leaves);
    issue(0, a, 1);
    issue(1, a, 2);
    issue(0, a, 2, 2);
    wait_idle();

    // Metadata read error on a leaf
    errors = model.integrity_responses;
    u_mdp.fail_next.push_back(meta_addr(REGION_LEAF, b));
    hold_offers = 1;
    issue(0, b, 1);
    issue(1, b, 1);
    issue(0, b, 1);
    release_together();
    wait_idle();
    expect_delta(errors, model.integrity_responses, 3, "integrity errors of leaf B");
    leaves = '{b};
    check_integrity_episode(leaves);
    issue(1, b, 1);
    issue(0, b, 1, 2);
    wait_idle();

    // Metadata read error on the L2 node above two L1 nodes
    errors = model.integrity_responses;
    u_mdp.fail_next.push_back(meta_addr(3, d >> 6));
    hold_offers = 1;
    issue(0, d, 1);
    issue(1, d2, 1);
    issue(0, d2, 2);
    issue(1, d, 2);
    release_together();
    wait_idle();
    if (model.integrity_responses == errors) model.fail("no integrity error from the failed L2 node read");
    leaves = '{d, d2};
    check_integrity_episode(leaves);
    issue(0, d, 1);
    issue(1, d2, 1);
    wait_idle();

    // L1 node verify rejected
    errors = model.integrity_responses;
    u_vfy.reject_next.push_back({4'd1, c >> 3});
    model.allow_integrity(3, c >> 3);
    hold_offers = 1;
    issue(0, c, 1);
    issue(1, c, 5);
    release_together();
    wait_idle();
    expect_delta(errors, model.integrity_responses, 2, "integrity errors below the rejected L1 node");
    leaves = '{c};
    check_integrity_episode(leaves);
    issue(0, c, 1);
    wait_idle();

    // Sixteen leaves verified together and three of them rejected, so that
    // error fills meet the two beats of good fills. The episode runs once
    // for each of 16 seeds of the two partners, on pages of its own each
    // time, since whether a request of a rejected page merges, or waits for
    // a buffer and reads its leaf again, follows the partners' delays.
    for (int episode = 0; episode < SPREAD_EPISODES; episode++) begin
      foreach (spread[k]) spread[k] = spread_page(episode, k);
      if (episode > 0) begin
        u_vfy.reseed(64'(episode + 1));
        u_mdp.reseed(64'(episode + 1));
      end
      errors = model.integrity_responses;
      leaves.delete();
      for (int k = 1; k < 16; k += 5) begin
        leaves.push_back(spread[k]);
        u_vfy.reject_next.push_back({4'd0, spread[k]});
        model.allow_integrity(0, spread[k]);
      end
      u_vfy.hold_ready = 1;
      start_leaf_log();
      for (int k = 0; k < 16; k++) begin
        issue(k % 2, spread[k], k);
        issue(1 - k % 2, spread[k], k + 16);
      end
      wait_cycles(500);
      u_vfy.hold_ready = 0;
      wait_idle();
      log_leaf_verifies = 0;
      model.log_lookups = 0;
      begin
        int explained;
        int rejected;
        explained = 0;
        foreach (spread[k]) begin
          int count;
          count = explain_page(spread[k]);
          if (count > 0) explained += count;
        end
        rejected = 0;
        foreach (leaf_verify_pass[v]) if (!leaf_verify_pass[v] && leaf_verify_answer[v] != NEVER) rejected++;
        if (u_vfy.reject_next.size() != 0 || rejected != leaves.size())
          model.fail($sformatf("%0d leaf verifies rejected, expected %0d", rejected, leaves.size()));
        expect_delta(errors, model.integrity_responses, explained, "integrity errors of the rejected leaves");
        $display("sixteen-leaf episode %0d: %0d integrity errors of %0d rejected leaves", episode + 1,
                 explained, rejected);
      end
      model.lookup_log.delete();
      check_integrity_episode(leaves);
      for (int k = 0; k < 16; k++) issue(k % 2, spread[k], k + 32);
      wait_idle();
    end
    u_vfy.reseed(seed);
    u_mdp.reseed(seed);

    // Replay: write page F back twice, then serve its first write-back again
    for (int round = 0; round < 2; round++) begin
      for (int j = 0; j < 4; j++) issue(1, f[0], j + 4 * round);
      wait_idle();
      for (int again = 0; again < 2; again++)
        for (int k = 1; k < 5; k++) begin
          issue(1, f[k], round);
          wait_idle();
        end
      settle();
    end
    if (!model.previous.exists(meta_addr(REGION_LEAF, f[0])))
      model.fail("page F was not written back twice; the replay case cannot run");
    errors = model.integrity_responses;
    u_mdp.replay_next.push_back(f[0]);
    u_vfy.mismatch_expected.push_back({4'd0, f[0]});
    model.allow_integrity(0, f[0]);
    issue(0, f[0], 1);
    wait_idle();
    expect_delta(errors, model.integrity_responses, 1, "integrity errors of the replayed leaf");
    leaves = '{f[0]};
    check_integrity_episode(leaves);
    u_vfy.mismatch_expected.delete();
    issue(0, f[0], 1);
    issue(1, f[0], 2);
    wait_idle();
    irq_allowed = 0;

    sram_upsets(leaf_pages, key_pages, key_more);

    // Counter tag double errors on a tree of their own
    settle();
    check_statistics();
    check_roots_and_tree();
    add_double_error_pages();
    fresh_tree();
    double_replay_case();
    double_dirty_case();
    test_key_error_install(1);
    finish_test();
  endtask

  // ==========================================================================
  // Run 7: credit exhaustion and slow partners
  // ==========================================================================
  task automatic test_credits();
    bit [27:0] pool [$];
    int        least_credits;

    for (int i = 0; i < 16; i++) begin
      bit [27:0] page;
      page = 28'h0000_600 + 28'(i * 37);
      add_page(page, i % 2);
      pool.push_back(page);
    end
    for (int k = 0; k < 6; k++) begin
      add_page(crowd_page(28'h0000_0d2, k), k % 2);
      pool.push_back(crowd_page(28'h0000_0d2, k));
    end
    start_test();

    u_mdp.credit_delay_min = 10;
    u_mdp.credit_delay_max = 80;
    u_mdp.read_delay_min   = 10;
    u_mdp.read_delay_max   = 80;
    u_vfy.ready_percent    = 15;
    u_vfy.delay_min        = 5;
    u_vfy.delay_max        = 60;
    response_ready_percent[0] = 40;
    response_ready_percent[1] = 55;
    least_credits = 8;
    fork
      random_traffic(pool, 700, 45, 3);
      begin
        repeat (3) begin
          wait_cycles(source.range(150, 400));
          u_mdp.hold_credits = 1;
          wait_cycles(source.range(800, 1400));
          u_mdp.hold_credits = 0;
        end
        wait_cycles(200);
        u_mdp.hold_responses = 1;
        wait_cycles(600);
        u_mdp.hold_responses = 0;
      end
      begin
        while (!finished && (request_queue[0].size() + request_queue[1].size() > 0 ||
                             model.outstanding_count() > 0 || cycle < 3000)) begin
          @(posedge clk);
          if (u_mdp.unit_credits < least_credits) least_credits = u_mdp.unit_credits;
        end
      end
    join
    if (least_credits != 0) model.fail($sformatf("metadata credits never ran out (least %0d)", least_credits));
    u_vfy.ready_percent = 80;
    response_ready_percent[0] = 100;
    response_ready_percent[1] = 100;
    finish_test();
  endtask

  // ==========================================================================
  // Run 8: registers, key invalidation and the APB reset
  // ==========================================================================
  task automatic test_apb();
    bit [27:0] pool [$];
    bit [27:0] keyed [4];
    bit [27:0] invalid [4];
    bit [27:0] bystander [4];
    bit [31:0] data;
    bit [31:0] kid_page;
    bit        error;
    bit        aborted;
    longint    faults;

    for (int i = 0; i < 10; i++) begin
      add_page(28'h0000_700 + 28'(i * 5), i % 2);
      pool.push_back(28'h0000_700 + 28'(i * 5));
    end
    for (int k = 0; k < 4; k++) begin
      keyed[k] = 28'h0000_900 + 28'(k);
      add_page(keyed[k], k % 2);
    end
    for (int b = 0; b < 4; b++) begin
      invalid[b]   = 28'h0000_980 + 28'(b);
      bystander[b] = 28'h0000_9c0 + 28'(b);
      add_page(invalid[b], b % 2, -1, 0);
      add_page(bystander[b], b % 2);
    end
    start_test();

    // Map and reset values
    apb_expect(REG_ID, ID_VALUE, "ID");
    apb_expect(REG_ID | 12'h003, ID_VALUE, "ID with paddr bits 1:0 set");
    apb_expect(REG_CTRL, 1, "CTRL");
    apb_read(REG_STATUS, data);
    if (data[0] != 1 || data[2] != 0) model.fail($sformatf("STATUS reads 0x%08h", data));
    apb_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS");
    apb_expect(REG_IRQ_ENABLE, 1, "IRQ_ENABLE");
    apb_expect(REG_ERROR_LEAF, 0, "ERROR_LEAF");
    apb_expect(REG_KID_PAGE, 0, "KID_PAGE");
    begin
      bit [11:0] unlisted [5] = '{12'h030, 12'h0fc, 12'h180, 12'h204, 12'hffc};
      foreach (unlisted[i]) begin
        apb_write(unlisted[i], 32'hffff_ffff);
        apb_expect(unlisted[i], 0, $sformatf("unlisted offset 0x%03h", unlisted[i]));
      end
    end
    apb_write(REG_IRQ_ENABLE, 0);
    apb_expect(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after clear");
    apb_write(REG_IRQ_ENABLE, 1);
    kid_page = 32'h0ab_cdef;
    apb_write(REG_KID_PAGE, kid_page);
    apb_expect(REG_KID_PAGE, kid_page, "KID_PAGE");

    // Traffic, then statistics
    random_traffic(pool, 200, 40, 2);
    wait_idle();
    check_statistics();

    // Root writes refused while enabled
    apb_write(REG_ROOT, 32'h1234_5678, 1);
    apb_write(REG_ROOT + 4, 32'h0000_0001, 1);
    begin
      bit [55:0] value;
      read_root(0, value);
      if (value != model.root[0]) model.fail("root 0 changed by a refused write");
    end

    // Disabled: lookups uninitialised, roots written in pairs
    settle();
    set_enable(0);
    for (int i = 0; i < 6; i++) issue(i % 2, pool[i], i);
    wait_idle();
    apb_write(REG_ROOT + 8 * 3, 32'h1234_5678);
    apb_expect(REG_ROOT + 8 * 3, model.root[3][31:0], "ROOT_LO 3 before its ROOT_HI");
    apb_write(REG_ROOT + 8 * 3 + 4, 32'hffff_ffff);
    apb_expect(REG_ROOT + 8 * 3, 32'h1234_5678, "ROOT_LO 3");
    apb_expect(REG_ROOT + 8 * 3 + 4, 32'h00ff_ffff, "ROOT_HI 3");
    write_root(3, model.root[3]);
    set_enable(1);

    // Key faults in every bank, each asked twice so that the second finds
    // the entry cached
    faults = model.key_fault_responses;
    for (int round = 0; round < 2; round++) begin
      for (int b = 0; b < 4; b++) begin
        issue(0, invalid[b], b);
        issue(1, invalid[b], b + 4);
        issue_raw(round, line_addr(bystander[b], 3), tenant_of(bystander[b]) ^ 12'h100);
      end
      wait_idle();
    end
    expect_delta(faults, model.key_fault_responses, 24, "key faults on invalid entries and foreign tenants");

    // A one-page invalidation leaves the other entries of its bank cached
    for (int b = 0; b < 4; b++) issue(0, bystander[b], 5);
    wait_idle();
    for (int b = 0; b < 4; b++) begin
      int key_reads;
      key_reads = model.reads_of(meta_addr(REGION_KEY, bystander[b] >> 4));
      kid_page  = {4'd0, invalid[b]};
      apb_write(REG_KID_PAGE, kid_page);
      apb_write(REG_KID_CMD, 1);
      wait_status(2, 0);
      model.key_invalidation_done(0, invalid[b]);
      issue(0, bystander[b], 6);
      issue(1, bystander[b], 7);
      issue(0, invalid[b], 8);
      wait_idle();
      if (model.reads_of(meta_addr(REGION_KEY, bystander[b] >> 4)) != key_reads)
        model.fail($sformatf("key table line of page 0x%0h read again after the invalidation of page 0x%0h",
                             bystander[b], invalid[b]));
    end

    // Invalidation of one page after its key entry changed
    issue(0, keyed[0], 0);
    issue(0, keyed[1], 0);
    wait_idle();
    model.set_key(keyed[0], tenant_of(keyed[0]), slot_of(keyed[0]) ^ 6'h15, 1, 1);
    fork
      random_traffic(pool, 120, 40, 2);
      begin
        apb_write(REG_KID_PAGE, {4'd0, keyed[0]});
        kid_page = {4'd0, keyed[0]};
        apb_write(REG_KID_CMD, 1);
        wait_status(2, 0);
        model.key_invalidation_done(0, keyed[0]);
      end
    join
    issue(0, keyed[0], 1);
    issue(1, keyed[0], 1);
    issue(0, keyed[1], 1);
    wait_idle();

    // Invalidation of every page, and a command while busy
    for (int k = 0; k < 4; k++) issue(0, keyed[k], 2);
    wait_idle();
    model.set_key(keyed[1], tenant_of(keyed[1]), slot_of(keyed[1]), 0, 1);
    model.set_key(keyed[2], tenant_of(keyed[2]) ^ 12'h040, slot_of(keyed[2]), 1, 1);
    model.set_key(keyed[3], tenant_of(keyed[3]), slot_of(keyed[3]) ^ 6'h2a, 1, 1);
    apb_write(REG_KID_CMD, 2);
    u_apb.transfer(1, REG_KID_CMD, 1, data, error, aborted);
    if (!error) model.note("a KID_CMD write right after an invalidate-all completed without pslverr");
    wait_status(2, 0);
    model.key_invalidation_done(1, 0);
    for (int k = 0; k < 4; k++) begin
      issue(0, keyed[k], 3);
      issue(1, keyed[k], 3);
    end
    wait_idle();

    // APB reset alone in mid-traffic, with an access in flight
    fork
      random_traffic(pool, 400, 40, 2);
      begin
        wait_cycles(150);
        fork
          u_apb.transfer(0, REG_LOOKUPS, 0, data, error, aborted);
        join_none
        wait_cycles(9);
        apb_reset_pulse(40.0 + 3.7 * source.range(0, 5));
        apb_read(REG_CTRL, data);
        if (data != 1) model.fail($sformatf("CTRL reads 0x%08h in the first access after the APB reset", data));
        apb_expect(REG_IRQ_ENABLE, 1, "IRQ_ENABLE after the APB reset");
        apb_expect(REG_KID_PAGE, kid_page, "KID_PAGE after the APB reset");
      end
    join
    test_key_reread(1);
    finish_test();
  endtask

  // ==========================================================================
  // Run 9: core reset alone in mid-traffic
  // ==========================================================================
  // An access that ends before the sweep is over must fail
  task automatic apb_during_sweep(bit [11:0] addr, bit write, bit [31:0] wdata);
    bit [31:0] data;
    bit error;
    bit aborted;
    u_apb.transfer(write, addr, wdata, data, error, aborted);
    if (aborted) model.fail("APB access abandoned during a core reset");
    else if (!core_live && !error)
      model.fail($sformatf("APB access to 0x%03h completed without pslverr during the core reset or sweep", addr));
  endtask

  task automatic test_core_reset();
    bit [27:0] pool [$];
    longint    responses;

    for (int i = 0; i < 12; i++) begin
      add_page(28'h0000_a00 + 28'(i * 3), i % 2);
      pool.push_back(28'h0000_a00 + 28'(i * 3));
    end
    for (int k = 0; k < 5; k++) begin
      add_page(crowd_page(28'h0000_0e3, k), k % 2);
      pool.push_back(crowd_page(28'h0000_0e3, k));
    end
    start_test();

    for (int round = 0; round < 2; round++) begin
      fork
        random_traffic(pool, 500, 50, 2);
        begin
          wait_cycles(250 + 100 * round);
          if (round == 0) begin
            core_reset_pulse(40.0);
          end else begin
            // A longer reset with a register write inside it
            @(negedge clk);
            #(period_ns / 4.0);
            assert_core_reset();
            apb_during_sweep(REG_CTRL, 1, 1);
            #(20.0);
            rst_n = 1;
          end
          // First cycle after release: offered, never accepted before ready
          issue(0, pool[0], 9);
          issue(1, pool[1], 9);
          apb_during_sweep(REG_STATUS, 0, 0);
          wait_core_live();
        end
      join
      wait_idle();
      apb_expect(REG_CTRL, 0, "CTRL after the core reset");
      apb_expect(REG_LOOKUPS, 32'(model.responses), "LOOKUPS after the core reset");

      // Uninitialised until the roots and enable are written
      for (int i = 0; i < 8; i++) issue(i % 2, pool[i], i);
      wait_idle();
      write_root(0, 0);
      for (int i = 0; i < 8; i++) issue(i % 2, pool[i], i);
      wait_idle();
      apb_write(REG_IRQ_ENABLE, 1);
      set_enable(1);
      random_traffic(pool, 300, 50, 2);
      wait_idle();
    end
    test_tree_restart(1);
    finish_test();
  endtask

  // ==========================================================================
  // Run 10: reset lengths and resets across an APB transfer
  // ==========================================================================
  task automatic wait_select();
    while (apb_psel !== 1'b1) begin
      @(posedge apb_pclk);
      #0.01;
    end
  endtask

  task automatic short_traffic(bit [27:0] pool [$]);
    random_traffic(pool, 60, 50, 1);
    wait_idle();
  endtask

  task automatic test_resets();
    bit [27:0] pool [$];
    bit [31:0] data;
    bit [31:0] previous;
    bit [31:0] value;
    bit        error;
    bit        aborted;
    longint    start;
    int        transfer_cycles;
    bit        transfer_done;

    for (int i = 0; i < 8; i++) begin
      add_page(28'h0000_c00 + 28'(i), 0);
      pool.push_back(28'h0000_c00 + 28'(i));
    end
    start_test(1);
    short_traffic(pool);

    // Core reset alone at exactly its minimum
    core_reset_pulse(40.0);
    wait_core_live();
    configure();
    short_traffic(pool);

    // APB reset alone at exactly its minimum, then an access at once
    @(posedge apb_pclk);
    #(1.3);
    apb_reset_pulse(40.0);
    apb_expect(REG_CTRL, 1, "CTRL in the first access after the APB reset");
    short_traffic(pool);

    // Both together at the minimum
    @(negedge clk);
    #(period_ns / 4.0);
    apb_presetn = 0;
    assert_core_reset();
    #(40.0);
    rst_n = 1;
    apb_presetn = 1;
    wait_core_live();
    configure();
    short_traffic(pool);

    // Length of one register write, in core cycles
    start = cycle;
    apb_write(REG_KID_PAGE, 32'h0555_5555);
    transfer_cycles = int'(cycle - start) + 4;
    previous = 32'h0555_5555;

    // APB reset at every core cycle of a transfer
    for (int d = 0; d < transfer_cycles; d++) begin
      value = {4'd0, 28'(mix64(64'(d) + 64'h100))};
      transfer_done = 0;
      fork
        begin
          u_apb.transfer(1, REG_KID_PAGE, value, data, error, aborted);
          transfer_done = 1;
        end
      join_none
      wait_select();
      repeat (d) @(posedge clk);
      #(period_ns / 4.0);
      apb_reset_pulse(40.0);
      while (!transfer_done) @(posedge clk);
      apb_read(REG_KID_PAGE, data);
      if (data != previous && data != value)
        model.fail($sformatf("KID_PAGE reads 0x%08h after an APB reset %0d cycles into its write (old 0x%08h, new 0x%08h)",
                             data, d, previous, value));
      previous = data;
    end

    // Core reset at every core cycle of a transfer
    for (int d = 0; d < transfer_cycles; d++) begin
      value = {4'd0, 28'(mix64(64'(d) + 64'h200))};
      transfer_done = 0;
      fork
        begin
          u_apb.transfer(1, REG_KID_PAGE, value, data, error, aborted);
          transfer_done = 1;
        end
      join_none
      wait_select();
      repeat (d) @(posedge clk);
      #(period_ns / 4.0);
      assert_core_reset();
      #(40.0);
      rst_n = 1;
      while (!transfer_done) @(posedge clk);
      if (aborted) model.fail($sformatf("APB write abandoned by a core reset %0d cycles into it", d));
      wait_core_live();
      apb_read(REG_KID_PAGE, data);
      if (data != 0 && (error || data != value))
        model.fail($sformatf("KID_PAGE reads 0x%08h after a core reset %0d cycles into its write (pslverr %0d)",
                             data, d, error));
    end

    configure();
    short_traffic(pool);
    finish_test();
  endtask

  // ==========================================================================
  // Miss latency, interface specification section 4.5
  // ==========================================================================
  // Bank 0 pages 0x4000 + 8k, each with its neighbour 0x4001 + 8k in bank 1,
  // which shares its L1 node and leaf-MAC line (node-cache set k). Reading
  // the neighbour first leaves both held, and neither neighbour's leaf (set
  // 8k + 1) nor the page's own (set 8k) lands in a set of another group.
  int miss_groups [6] = '{1, 2, 5, 6, 3, 7};

  // Metadata reads and verify requests, with the cycle in which each was sent
  bit        log_traffic;
  longint    read_cycles [$];
  bit [31:0] read_addrs [$];
  longint    verify_cycles [$];
  bit [31:0] verify_lines [$];

  always @(posedge clk) begin
    if (log_traffic && rst_n) begin
      if (mdp_req_valid && !mdp_req_write) begin
        read_cycles.push_back(cycle);
        read_addrs.push_back(mdp_req_addr);
      end
      if (vfy_req_valid && vfy_req_ready) begin
        verify_cycles.push_back(cycle);
        verify_lines.push_back({vfy_req_level, vfy_req_addr});
      end
    end
  end

  function automatic longint read_sent(bit [31:0] addr);
    foreach (read_addrs[i]) if (read_addrs[i] == addr) return read_cycles[i];
    return -1;
  endfunction

  function automatic longint verify_sent(bit [3:0] level, bit [27:0] index);
    foreach (verify_lines[i]) if (verify_lines[i] == {level, index}) return verify_cycles[i];
    return -1;
  endfunction

  function automatic void expect_at(string what, longint got, longint base, int offset, string base_name);
    if (got < 0)
      model.fail($sformatf("miss latency: %s never seen, expected in cycle %s+%0d", what, base_name, offset));
    else if (got != base + offset)
      model.fail($sformatf("miss latency: %s in cycle %s%s%0d, expected %s+%0d", what, base_name,
                           got >= base ? "+" : "", got - base, base_name, offset));
  endfunction

  // Partners answer after fixed delays: a metadata read sent in cycle r in
  // cycle r+d, a verify request taken in cycle q in cycle q+v; credits come
  // back two cycles after each request, and verify ready stays high
  task automatic fixed_partners(int d, int v);
    u_mdp.read_delay_min   = d - 1;
    u_mdp.read_delay_max   = d - 1;
    u_mdp.credit_delay_min = 1;
    u_mdp.credit_delay_max = 1;
    u_vfy.delay_min        = v - 1;
    u_vfy.delay_max        = v - 1;
    u_vfy.ready_percent    = 100;
    wait_cycles(4);
  endtask

  // Key entry dropped, leaf left in the bank
  task automatic drop_key(bit [27:0] page);
    apb_write(REG_KID_PAGE, {4'd0, page});
    apb_write(REG_KID_CMD, 1);
    wait_status(2, 0);
  endtask

  // Neighbour read: the page's L1 node and leaf-MAC line are then held
  task automatic warm_group(bit [27:0] page);
    issue(0, page + 28'd1, 0);
    wait_idle();
  endtask

  task automatic start_logging();
    settle();
    wait_cycles(8);
    read_cycles.delete();
    read_addrs.delete();
    verify_cycles.delete();
    verify_lines.delete();
    log_traffic = 1;
  endtask

  // One lookup alone in an idle unit: a cold page (neither key entry nor
  // leaf in the bank, L1 node and leaf-MAC line held) or a key miss (leaf in
  // the bank, key entry not)
  task automatic lone_miss(bit [27:0] page, bit cold_page, int d, int v, output int latency);
    lookup  request;
    longint t;
    start_logging();
    issue(0, page, 7);
    wait_idle();
    log_traffic = 0;
    request = last_lookup(0, page);
    t = request.accept_cycle;
    latency = int'(request.response_cycle - t);
    if (!request.conflict_free)
      model.fail($sformatf("miss latency: %s met a conflict", request.describe()));
    expect_at($sformatf("key-table read of page 0x%0h", page), read_sent(meta_addr(REGION_KEY, page >> 4)), t, 9, "t");
    if (cold_page) begin
      expect_at($sformatf("leaf read of page 0x%0h", page), read_sent(meta_addr(REGION_LEAF, page)), t, 40, "t");
      expect_at($sformatf("leaf verify of page 0x%0h", page), verify_sent(0, page), t, 47 + d, "t");
      expect_at($sformatf("response of cold page 0x%0h", page), request.response_cycle, t, 73 + d + v, "t");
    end else begin
      if (read_sent(meta_addr(REGION_LEAF, page)) >= 0)
        model.fail($sformatf("miss latency: leaf of page 0x%0h read although the bank holds it", page));
      expect_at($sformatf("response of key miss 0x%0h", page), request.response_cycle, t, 22 + d, "t");
    end
  endtask

  // Two pages take bank 0's two miss buffers, cold_page (buffer 0) a cold
  // page accepted in cycle t and key_page (buffer 1) a key miss accepted in
  // t+key_at, and a third cold page accepted in t+third_at waits for a
  // buffer. key_at places the key miss's key install beside the cold page's
  // leaf install, so that their replays enter the pipeline back to back, in
  // the order that key_first gives, with responses in cycles u and u+1. The
  // buffer whose replay went first must then be free in the fourth cycle
  // after it, while the other replay is in stage 5: the third page then has
  // the timing of a cold page accepted in u-6.
  task automatic third_page(bit [27:0] cold_page, bit [27:0] key_page, bit [27:0] third, int key_at,
                            int third_at, bit key_first, int first_answer, int d, int v,
                            output int key_offset, output int answer_offset);
    lookup  cold_lookup;
    lookup  key_lookup;
    lookup  waiting;
    longint t;
    longint u;
    string  order;
    order = key_first ? "key miss first" : "cold page first";
    key_offset    = -1;
    answer_offset = -1;
    start_logging();
    hold_offers = 1;
    issue(0, cold_page, 0);
    issue(0, key_page, 5, key_at - 1);
    issue(0, third, 0, third_at - key_at - 1);
    release_together();
    wait_idle();
    log_traffic = 0;
    cold_lookup = last_lookup(0, cold_page);
    key_lookup  = last_lookup(0, key_page);
    waiting     = last_lookup(0, third);
    t = cold_lookup.accept_cycle;
    if (!cold_lookup.conflict_free)
      model.fail($sformatf("miss latency (%s): %s met a conflict", order, cold_lookup.describe()));
    if (key_lookup.accept_cycle != t + key_at || waiting.accept_cycle != t + third_at) begin
      model.fail($sformatf("miss latency (%s): pages accepted in cycles t, t+%0d and t+%0d, not t, t+%0d and t+%0d",
                           order, key_lookup.accept_cycle - t, waiting.accept_cycle - t, key_at, third_at));
      return;
    end
    u = key_first ? key_lookup.response_cycle : cold_lookup.response_cycle;
    if ((key_first ? cold_lookup.response_cycle : key_lookup.response_cycle) != u + 1) begin
      model.fail($sformatf("miss latency (%s): the two buffers answered in t+%0d (cold page) and t+%0d (key miss), not back to back in this order",
                           order, cold_lookup.response_cycle - t, key_lookup.response_cycle - t));
      return;
    end
    expect_at($sformatf("first answer of the two buffers (%s)", order), u, t, first_answer, "t");
    // u: the first of the two answers; a buffer freed late shows here
    expect_at($sformatf("third page's key-table read (%s)", order), read_sent(meta_addr(REGION_KEY, third >> 4)), u, 3, "u");
    expect_at($sformatf("third page's leaf read (%s)", order), read_sent(meta_addr(REGION_LEAF, third)), u, 34, "u");
    expect_at($sformatf("third page's response (%s)", order), waiting.response_cycle, u, 67 + d + v, "u");
    key_offset    = int'(read_sent(meta_addr(REGION_KEY, third >> 4)) - u);
    answer_offset = int'(waiting.response_cycle - u);
  endtask

  task automatic miss_latency(bit [27:0] cold [6]);
    bit [27:0] page [6];
    int        cold_near;
    int        key_near;
    int        cold_far;
    int        key_far;
    int        third_key [2];
    int        third_answer [2];
    int        failures_before;
    foreach (miss_groups[i]) page[i] = 28'h0000_4000 + 28'(8 * miss_groups[i]);
    failures_before = model.failures;
    model.log_lookups = 1;

    // Metadata reads answered after 20 cycles, verify requests after 10
    settle();
    fixed_partners(20, 10);
    warm_group(page[2]);
    lone_miss(page[2], 1, 20, 10, cold_near);
    drop_key(cold[3]);
    lone_miss(cold[3], 0, 20, 10, key_near);
    // Back to back, the cold page's replay (buffer 0) first, then the key
    // miss's first (buffer 1)
    warm_group(page[4]);
    warm_group(page[5]);
    drop_key(cold[0]);
    third_page(page[4], cold[0], page[5], 61, 96, 0, 103, 20, 10, third_key[0], third_answer[0]);
    warm_group(page[0]);
    warm_group(page[1]);
    drop_key(cold[2]);
    third_page(page[0], cold[2], page[1], 67, 68, 1, 109, 20, 10, third_key[1], third_answer[1]);

    // After 40 and 25 cycles
    settle();
    fixed_partners(40, 25);
    warm_group(page[3]);
    lone_miss(page[3], 1, 40, 25, cold_far);
    drop_key(cold[4]);
    lone_miss(cold[4], 0, 40, 25, key_far);

    model.log_lookups = 0;
    model.lookup_log.delete();
    if (model.failures == failures_before)
      $display("Miss latency passed: cold page answered in t+%0d (metadata after 20, verify after 10) and t+%0d (40, 25), key miss in t+%0d and t+%0d; after back-to-back replays of the two buffers answered in u and u+1, buffer 0's or buffer 1's first, the waiting third page's key-table read in u+%0d and u+%0d, its answer in u+%0d and u+%0d",
               cold_near, cold_far, key_near, key_far, third_key[0], third_key[1], third_answer[0], third_answer[1]);
  endtask

  // ==========================================================================
  // Run 11: response merge under load, then the miss latency
  // ==========================================================================
  task automatic test_latency();
    bit [27:0] hot [3];
    bit [27:0] cold [6];

    for (int b = 1; b < 4; b++) begin
      hot[b - 1] = 28'h0000_1100 + 28'(b);
      add_page(hot[b - 1], 1);
    end
    for (int i = 0; i < 6; i++) begin
      cold[i] = 28'h0000_2000 + 28'(i * 20);
      add_page(cold[i], i % 3 != 2);
    end
    foreach (miss_groups[i]) begin
      add_page(28'h0000_4000 + 28'(8 * miss_groups[i]), 1);
      add_page(28'h0000_4001 + 28'(8 * miss_groups[i]), 1);
    end
    start_test();
    foreach (hot[i]) issue(0, hot[i], 0);
    wait_idle();

    // One hit a cycle on banks 1 to 3 while bank 0 answers four merged requests
    for (int round = 0; round < 6; round++) begin
      hold_offers = 1;
      for (int j = 0; j < 4; j++) issue(0, cold[round], j);
      for (int i = 0; i < 80; i++) issue(0, hot[i % 3], (i + round) % 64, 0, 1);
      for (int i = 0; i < 40; i++) issue(1, hot[(i + 1) % 3], (i * 5) % 64, i == 0 ? 6 : 0, 1);
      release_together();
      wait_idle();
    end

    // Three writes at the write port's merge, one delayed by a same-cycle read
    for (int round = 0; round < 24; round++) begin
      int first;
      first = round % 3;
      hold_offers = 1;
      issue(0, hot[first], round, 0, 1);
      issue(1, hot[first], round, 0, 1);
      issue(1, hot[(first + 1) % 3], round, 0, 1);
      issue(1, hot[(first + 2) % 3], round, 0, 1);
      release_together();
      wait_cycles(round % 5);
    end
    wait_idle();

    // Mixed streams on the hot banks, all hits
    for (int i = 0; i < 300; i++) begin
      issue(0, hot[i % 3], i % 64, 0, 1);
      issue(1, hot[source.range(0, 2)], (i * 3) % 64, 0, 1);
    end
    wait_idle();
    if (model.hit_checks < 300) model.fail($sformatf("only %0d conflict-free hits measured", model.hit_checks));

    miss_latency(cold);
    finish_test();
  endtask

  // ==========================================================================
  // Writes beside a leaf installed into an empty way
  // ==========================================================================
  // After the tag sweep every empty counter way of bank 2 reads as the page
  // of its set with bits 27:7 zero. Page a is such a page, and x, y and z
  // are pages of other sets. The four hold the bank's write buffer while a
  // read installs a new page of a's set into an empty way, and writes of
  // the four follow every cycle until the read is answered. Every line is
  // read back after each install.
  bit [27:0] empty_way_pages [3] = '{28'h000_002a, 28'h000_004a, 28'h000_0076};

  task automatic install_beside_writes(bit [27:0] written [4], bit [27:0] newcomer, output int writes);
    int waited;
    model.lookup_log.delete();

    // A dirty line of each page in the write buffer
    foreach (written[i]) issue(1, written[i], source.range(0, 63));
    wait_idle();

    // A write a cycle until the read is answered
    issue(0, newcomer, source.range(0, 63));
    writes = 0;
    waited = 0;
    while (last_lookup(0, newcomer) == null && waited < 4000) begin
      while (request_queue[1].size() < 2) begin
        issue(1, written[source.range(0, 3)], source.range(0, 63));
        writes++;
      end
      @(posedge clk);
      waited++;
    end
    if (last_lookup(0, newcomer) == null)
      model.fail($sformatf("page 0x%0h not answered within %0d cycles", newcomer, waited));
    wait_idle();

    // Every line read back
    foreach (written[i]) for (int j = 0; j < 64; j++) issue(0, written[i], j);
    wait_idle();
  endtask

  task automatic test_empty_way_write(bit as_case = 0);
    bit [27:0] written [4];
    bit [27:0] newcomer;
    string     spoiled;
    int        rounds;
    int        writes;
    int        failures;

    if (as_case) end_host_run();
    written[0] = 28'h000_3106;
    written[1] = 28'h000_520e;
    written[2] = 28'h000_7316;
    for (int i = 0; i < 3; i++) add_page(written[i]);
    foreach (empty_way_pages[s])
      for (int k = 0; k < 4; k++) add_page(empty_way_pages[s] + 28'(128 * k));
    if (as_case) restart_for_case();
    else start_test();
    model.log_lookups = 1;

    // A core reset and zero roots for each page a. Its first write comes
    // last, so that its line is the last of the write buffer to drain.
    rounds = 0;
    foreach (empty_way_pages[s]) begin
      written[3] = empty_way_pages[s];
      if (s > 0) begin
        core_reset_pulse(40.0);
        wait_core_live();
        configure();
      end
      foreach (written[i]) begin
        issue(1, written[i], 0);
        wait_idle();
      end

      for (int k = 1; k < 4; k++) begin
        newcomer = written[3] + 28'(128 * k);
        failures = model.failures;
        install_beside_writes(written, newcomer, writes);
        rounds++;
        if (model.failures != failures) spoiled = {spoiled, $sformatf(" 0x%0h", newcomer)};
        $display("empty_way_write: page 0x%0h installed beside page 0x%0h, %0d writes, %0d errors",
                 newcomer, written[3], writes, model.failures - failures);
      end
    end
    model.log_lookups = 0;
    model.lookup_log.delete();
    if (spoiled.len() > 0) begin
      $display("Empty-way installs failed: wrong counters after the installs of pages%s", spoiled);
      model.fail($sformatf("wrong counters after the installs of pages%s", spoiled));
    end else
      $display("Empty-way installs passed: %0d pages installed into empty ways beside written pages, every counter distinct and in order",
               rounds);
    if (!as_case) finish_test();
  endtask

  // ==========================================================================
  // Key table error during a leaf install
  // ==========================================================================
  // Bank 1 on a restored tree: page a is a cold page whose key table read
  // fails, page c a cold page whose leaf read takes 400 cycles, so that it
  // holds the second buffer, and page b a cold page that waits for a's
  // buffer. The delay of a's key table read moves its error across the
  // install of a's leaf. Each round uses its own three pages.
  localparam int KEY_ERROR_FIRST = 100;
  localparam int KEY_ERROR_LAST  = 115;

  function automatic bit [27:0] key_error_page(int which, int round);
    bit [27:0] base [3] = '{28'hcab_541, 28'hbcd_3999, 28'h6fe_8f95};
    return base[which] ^ (28'(round) << 12);
  endfunction

  task automatic key_error_round(int round, int delay, output bit spoiled);
    bit [27:0] a;
    bit [27:0] c;
    bit [27:0] b;
    bit [31:0] key_line;
    lookup     reply [3];
    page_state expected;
    int        leaf_reads;
    int        failures;
    longint    t;

    a = key_error_page(0, round);
    c = key_error_page(1, round);
    b = key_error_page(2, round);
    failures = model.failures;
    model.lookup_log.delete();

    // Neighbours in bank 0 leave each page's L1 node and leaf-MAC line held
    issue(0, b - 1, 0);
    issue(0, c - 1, 0);
    issue(0, a - 1, 0);
    wait_idle();

    // a, c and b accepted in three cycles in a row
    key_line = meta_addr(REGION_KEY, a >> 4);
    u_mdp.fail_next.push_back(key_line);
    u_mdp.line_delay[key_line]     = delay;
    u_mdp.line_delay[leaf_addr(c)] = 400;
    leaf_reads = model.reads_of(leaf_addr(b));
    hold_offers = 1;
    issue(0, a, 1);
    issue(0, c, 2);
    issue(0, b, 3);
    release_together();
    wait_idle();
    u_mdp.line_delay.delete();
    u_mdp.fail_next.delete();

    reply[0] = last_lookup(0, a);
    reply[1] = last_lookup(0, c);
    reply[2] = last_lookup(0, b);
    if (reply[0] == null || reply[1] == null || reply[2] == null) begin
      model.fail($sformatf("key_error_install: pages 0x%0h, 0x%0h and 0x%0h not all answered", a, c, b));
      spoiled = 1;
      return;
    end
    t = reply[0].accept_cycle;
    if (reply[1].accept_cycle != t + 1 || reply[2].accept_cycle != t + 2)
      model.fail($sformatf("key_error_install: pages accepted in t, t+%0d and t+%0d, not t, t+1 and t+2",
                           reply[1].accept_cycle - t, reply[2].accept_cycle - t));
    if (reply[0].status != STATUS_INTEGRITY)
      model.fail($sformatf("page 0x%0h answered status %0d after its key table read failed, expected integrity error",
                           a, reply[0].status));
    expected = model.page_of(b);
    if (reply[2].status != STATUS_OK)
      model.fail($sformatf("page 0x%0h answered status %0d {0x%0h, %0d} key slot %0d, expected ok {0x%0h, %0d} key slot %0d (key table error of page 0x%0h after %0d cycles)",
                           b, reply[2].status, reply[2].major, reply[2].minor, reply[2].key_slot,
                           expected.major, expected.minor[3], slot_of(b), a, delay));
    if (model.reads_of(leaf_addr(b)) != leaf_reads + 1)
      model.fail($sformatf("page 0x%0h answered after %0d reads of its leaf, expected 1",
                           b, model.reads_of(leaf_addr(b)) - leaf_reads));
    model.clear_integrity();
    spoiled = model.failures != failures;
    $display("key_error_install: error after %0d cycles, a answered t+%0d status %0d, b answered t+%0d status %0d %s",
             delay, reply[0].response_cycle - t, reply[0].status, reply[2].response_cycle - t,
             reply[2].status, spoiled ? "WRONG" : "ok");
  endtask

  task automatic test_key_error_install(bit as_case = 0);
    string spoiled_delays;
    bit    spoiled;
    int    round;

    if (as_case) end_host_run();

    // Each page with its neighbour in bank 0, which shares its L1 node
    for (round = 0; round <= KEY_ERROR_LAST - KEY_ERROR_FIRST; round++)
      for (int which = 0; which < 3; which++) begin
        add_page(key_error_page(which, round), 1);
        add_page(key_error_page(which, round) - 1, 1);
      end
    if (as_case) restart_for_case();
    else start_test();
    irq_allowed = 1;
    model.log_lookups = 1;
    fixed_partners(20, 10);

    for (int delay = KEY_ERROR_FIRST; delay <= KEY_ERROR_LAST; delay++) begin
      key_error_round(delay - KEY_ERROR_FIRST, delay, spoiled);
      if (spoiled) spoiled_delays = {spoiled_delays, $sformatf(" %0d", delay)};
    end
    model.log_lookups = 0;
    model.lookup_log.delete();
    if (spoiled_delays.len() > 0)
      model.fail($sformatf("key table error delays%s spoil the next page of the buffer", spoiled_delays));
    else
      $display("Key table error during an install passed: error delays %0d to %0d, the waiting page answered ok from its own leaf each time",
               KEY_ERROR_FIRST, KEY_ERROR_LAST);
    if (!as_case) finish_test();
  endtask

  // ==========================================================================
  // Key table read repeated for a buffer with nothing left to replay
  // ==========================================================================
  // Bank 2: page z holds the first buffer with its leaf read held. Page x,
  // whose leaf the bank holds, misses its key entry and takes the second
  // buffer, and a write of page y, a cold page, waits for it. A one-page
  // invalidation of x is written to KID_CMD at a fixed point of the APB
  // clock, and x's acceptance moves by one cycle a round, so that in some
  // rounds the invalidation applies while x's last replay is in the
  // pipeline. Page y must then be answered from its own key entry: its own
  // tenant's (variant 0), x's tenant with another slot (variant 1), or not
  // valid (variant 2).
  localparam int KEY_REREAD_WAIT    = 4;
  localparam int KEY_REREAD_OFFSETS = 12;

  function automatic bit [27:0] key_reread_page(int which, int round);
    case (which)
      0:       return 28'h47d_0002 + (28'(round) << 12) + (28'(round % 16) << 2);
      1:       return 28'h1c0_0042 + (28'(round) << 12) + (28'(round % 8) << 2);
      default: return 28'h2e0_0062 + (28'(round) << 12) + (28'(round % 8) << 2);
    endcase
  endfunction

  task automatic key_reread_round(int round, int offset, int variant, output bit spoiled,
                                  output int x_reads);
    bit [27:0] x;
    bit [27:0] y;
    bit [27:0] z;
    bit [11:0] tenant;
    bit [31:0] x_entry;
    bit [31:0] y_entry;
    int        expected;
    int        reads_before;
    int        failures;
    lookup     reply;

    x = key_reread_page(0, round);
    y = key_reread_page(1, round);
    z = key_reread_page(2, round);
    failures = model.failures;
    model.lookup_log.delete();

    // x's leaf in the bank, its key entry dropped and its slot changed
    issue(0, x, 0);
    wait_idle();
    drop_key(x);
    model.set_key(x, tenant_of(x), slot_of(x) ^ 6'h2c, 1, 1);
    tenant = variant == 0 ? tenant_of(y) : tenant_of(x);
    model.set_key(y, tenant, slot_of(y), variant != 2);
    x_entry = model.key_entry(x);
    y_entry = model.key_entry(y);
    reads_before = model.reads_of(meta_addr(REGION_KEY, x >> 4));

    // z's buffer held, then x and y against the command
    u_mdp.hold_lines.push_back(leaf_addr(z));
    issue(0, z, 0);
    wait_cycles(16);
    @(posedge apb_pclk);
    fork
      begin
        repeat (KEY_REREAD_WAIT) @(posedge apb_pclk);
        apb_write(REG_KID_CMD, 1);
      end
      begin
        repeat (offset) @(posedge clk);
        issue(0, x, 4);
        wait_cycles(12);
        issue_raw(1, line_addr(y, 5), tenant);
      end
    join
    wait_status(2, 0);
    model.key_invalidation_done(0, x);

    // Everything answered but z, then z released
    wait_answered(1);
    x_reads = model.reads_of(meta_addr(REGION_KEY, x >> 4)) - reads_before;
    u_mdp.hold_lines.delete();
    wait_idle();

    // y from its own entry
    reply = last_lookup(1, y);
    expected = variant == 2 ? STATUS_KEY_FAULT : STATUS_OK;
    if (reply == null)
      model.fail($sformatf("no response from page 0x%0h", y));
    else if (reply.status != expected || (expected == STATUS_OK && reply.key_slot != slot_of(y)))
      model.fail($sformatf("page 0x%0h answered status %0d key slot %0d, expected status %0d from its own entry (owner 0x%0h, slot %0d, valid %0d); page 0x%0h's entry is owner 0x%0h, slot %0d",
                           y, reply.status, reply.key_slot, expected, y_entry[11:0], y_entry[17:12], y_entry[18],
                           x, x_entry[11:0], x_entry[17:12]));
    spoiled = model.failures != failures;
    $display("key_reread: variant %0d offset %0d, %0d key table reads of page x, y answered status %0d slot %0d %s",
             variant, offset, x_reads, reply == null ? -1 : reply.status, reply == null ? 0 : reply.key_slot,
             spoiled ? "WRONG" : "ok");
  endtask

  task automatic test_key_reread(bit as_case = 0);
    string spoiled_rounds;
    int    repeated;
    int    x_reads;
    bit    spoiled;
    int    round;

    if (as_case) end_host_run();
    for (round = 0; round < 3 * KEY_REREAD_OFFSETS; round++)
      for (int which = 0; which < 3; which++) add_page(key_reread_page(which, round), 1);
    if (as_case) restart_for_case();
    else start_test();
    model.log_lookups = 1;
    fixed_partners(20, 10);

    round    = 0;
    repeated = 0;
    for (int variant = 0; variant < 3; variant++) begin
      for (int offset = 0; offset < KEY_REREAD_OFFSETS; offset++) begin
        key_reread_round(round, offset, variant, spoiled, x_reads);
        round++;
        if (x_reads > 1) repeated++;
        if (spoiled) spoiled_rounds = {spoiled_rounds, $sformatf(" %0d/%0d", variant, offset)};
      end
    end
    model.log_lookups = 0;
    model.lookup_log.delete();
    if (spoiled_rounds.len() > 0)
      model.fail($sformatf("page y answered from another entry in rounds (variant/offset)%s", spoiled_rounds));
    else
      $display("Repeated key table reads passed: %0d rounds, %0d with x's key table read repeated, every page answered from its own entry",
               round, repeated);
    if (!as_case) finish_test();
  endtask

  // ==========================================================================
  // Tree started again without a core reset
  // ==========================================================================
  bit        tree_restarted;
  bit        root_low_held;
  int        root_low_index;
  bit [31:0] root_low_value;

  // CTRL written with lookups in flight, which may be answered either way
  task automatic switch_enable(bit value);
    for (int p = 0; p < 2; p++) begin
      lookup waiting [int];
      waiting = model.outstanding[p];
      foreach (waiting[tag]) waiting[tag].either = 1;
    end
    model.enable_changing = 1;
    apb_write(REG_CTRL, {31'd0, value});
    model.enable_changing = 0;
    model.enabled = value;
  endtask

  // The model starts the new tree at the first root write taken
  task automatic root_half(int index, bit high, bit [31:0] data, output bit taken);
    bit [31:0] rdata;
    bit        error;
    bit        aborted;
    bit [31:0] low;
    u_apb.transfer(1, REG_ROOT + 12'(8 * index + 4 * high), data, rdata, error, aborted);
    taken = !error && !aborted;
    if (aborted) model.fail($sformatf("APB write of root %0d abandoned", index));
    if (!taken) return;
    if (!tree_restarted) begin
      tree_restarted = 1;
      model.start_tree();
    end
    if (!high) begin
      root_low_held  = 1;
      root_low_index = index;
      root_low_value = data;
      return;
    end
    low = model.root[index][31:0];
    if (root_low_held && root_low_index == index) begin
      low = root_low_value;
      root_low_held = 0;
    end
    model.root[index] = {data[23:0], low};
  endtask

  // Both halves and a read-back. A refused write leaves the root to the
  // write-backs still under way, which may have raised it by one.
  task automatic root_pair(int index, bit [55:0] value, output bit refused);
    bit        low_taken;
    bit        high_taken;
    bit [55:0] earlier;
    bit [55:0] seen;
    root_half(index, 0, value[31:0], low_taken);
    root_half(index, 1, {8'd0, value[55:32]}, high_taken);
    refused = !low_taken || !high_taken;
    earlier = model.root[index];
    read_root(index, seen);
    if (high_taken ? seen != model.root[index] : (seen < earlier || seen > model.root[index] + 1))
      model.fail($sformatf("root %0d reads 0x%0h after its writes (low %s, high %s), expected 0x%0h",
                           index, seen, low_taken ? "taken" : "refused", high_taken ? "taken" : "refused",
                           model.root[index]));
  endtask

  // Zero roots into an idle, disabled unit
  task automatic restart_idle();
    bit refused;
    set_enable(0);
    wait_status(1, 1);
    tree_restarted = 0;
    root_low_held  = 0;
    for (int r = 0; r < 16; r++) begin
      root_pair(r, 0, refused);
      if (refused) model.fail($sformatf("root %0d write refused with CTRL.enable 0 and the tree idle", r));
    end
    set_enable(1);
  endtask

  // Clean leaf with minor 5 held across the start
  task automatic restart_clean_leaf();
    bit [27:0] page;
    int        reads;
    int        starts;
    page = 28'h001_b9ef;
    add_new_page(page);
    for (int i = 0; i < 5; i++) begin
      issue(1, page, 62);
      wait_idle();
    end
    force_write_back(page);
    reads = model.reads_of(leaf_addr(page));
    issue(0, page, 62);
    wait_idle();
    if (model.reads_of(leaf_addr(page)) != reads + 1)
      model.fail($sformatf("leaf 0x%0h not read again after its write-back", page));
    settle();

    starts = model.tree_starts;
    restart_idle();
    if (model.tree_starts == starts) model.fail("no root write was taken");
    issue(0, page, 62);
    wait_idle();
    issue(1, page, 62);
    wait_idle();

    // The other pages of the set were left dirty by the old tree
    force_write_back(page);
    settle();
    check_statistics();
    check_roots_and_tree();
  endtask

  // Roots written while write-backs are under way
  task automatic restart_under_write_backs();
    bit [27:0] pages [$];
    int        roots [4] = '{0, 5, 10, 15};
    bit        refused [16];
    int        refusals;
    longint    answered;
    int        waited;
    int        starts;
    bit [55:0] value;

    // A core of its own, so that nothing of the clean-leaf case is left
    core_reset_pulse(40.0);
    wait_core_live();
    configure();

    // Six pages in one counter-cache set of each bank, one root a bank
    foreach (roots[b])
      for (int k = 1; k <= 6; k++) begin
        bit [27:0] page;
        page = {4'(roots[b]), 17'(k), 5'd9, 2'(b)};
        add_new_page(page);
        pages.push_back(page);
      end
    for (int round = 0; round < 2; round++) begin
      foreach (pages[i]) issue(1, pages[i], round);
      wait_idle();
    end
    settle();
    foreach (roots[b])
      if (model.root[roots[b]] == 0) model.fail($sformatf("root %0d still zero before the restart", roots[b]));

    // Third round with slow signs, CTRL.enable cleared in its middle
    u_vfy.sign_delay = 40;
    answered = model.responses;
    foreach (pages[i]) issue(1, pages[i], 10);
    waited = 0;
    while ((model.responses - answered < pages.size() / 3 || !model.write_back_open()) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (!model.write_back_open()) model.fail("no write-back under way when CTRL.enable was cleared");
    switch_enable(0);

    // Every root at once, again while any is refused, the rest once idle
    tree_restarted = 0;
    root_low_held  = 0;
    starts         = model.tree_starts;
    refused        = '{default: 1};
    refusals       = 16;
    for (int pass = 0; pass < 6 && refusals > 0; pass++) begin
      refusals = 0;
      for (int r = 0; r < 16; r++) begin
        if (!refused[r]) continue;
        root_pair(r, 0, refused[r]);
        if (refused[r]) refusals++;
      end
      $display("tree_restart: pass %0d, %0d roots with a write refused", pass, refusals);
    end
    wait_status(1, 1);
    for (int r = 0; r < 16; r++) begin
      bit again;
      if (!refused[r]) continue;
      root_pair(r, 0, again);
      if (again) model.fail($sformatf("root %0d write refused with the tree idle", r));
    end
    if (model.tree_starts == starts) model.fail("no root write was taken");
    u_vfy.sign_delay = -1;
    wait_idle();
    set_enable(1);

    // Roots at rest, then lookups of the new tree
    settle();
    for (int r = 0; r < 16; r++) begin
      read_root(r, value);
      if (value != 0) model.fail($sformatf("root %0d reads 0x%0h at rest, written 0", r, value));
    end
    foreach (pages[i]) begin
      issue(0, pages[i], 0);
      issue(0, pages[i], 10);
    end
    wait_idle();
    for (int round = 0; round < 2; round++) begin
      foreach (pages[i]) issue(1, pages[i], 10);
      wait_idle();
    end
  endtask

  task automatic test_tree_restart(bit as_case = 0);
    if (as_case) end_host_run();
    if (as_case) restart_for_case();
    else start_test();
    model.leaf_write_checks = 1;
    restart_clean_leaf();
    restart_under_write_backs();
    if (!as_case) finish_test();
  endtask

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================
  initial begin
    longint limit_ns;
    #0.1;
    limit_ns = (test == "evict") ? 1_000_000 : 600_000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns);
    model.fail($sformatf("watchdog: run %s did not finish in %0d ns", test, limit_ns));
    finish_run();
  end

  // The selector starts each run in a process of its own (below), so that the
  // simulator compiles each run as a function of its own: with every run in
  // one process, the C++ of that one function took over an hour to compile.
  // The wait resumes in the time step of the selection, as the call did.
  int selected = -1;

  initial begin
    source = new(seed ^ {32'd0, test.len()} ^ 64'h7462_0000);
    #0.2;
    $display("mtu_tb: test %s seed %0d period %0.3f ns", test, seed, period_ns);
    case (test)
      "workload":          selected = 0;
      "order":             selected = 1;
      "random":            selected = 2;
      "walks":             selected = 3;
      "evict":             selected = 4;
      "overflow":          selected = 5;
      "integrity":         selected = 6;
      "credits":           selected = 7;
      "apb":               selected = 8;
      "core_reset":        selected = 9;
      "resets":            selected = 10;
      "latency":           selected = 11;
      "double_dirty":      selected = 12;
      "double_replay":     selected = 13;
      "empty_way_write":   selected = 14;
      "key_error_install": selected = 15;
      "key_reread":        selected = 16;
      "tree_restart":      selected = 17;
      default: begin
        model.fail($sformatf("unknown test %s", test));
        finish_run();
      end
    endcase
  end

  // One process a run; the if keeps each body one statement, so that the
  // simulator keeps the body whole rather than cutting it at a fork.
  initial begin wait (selected == 0); if (selected == 0) begin test_workload(); finish_run(); end end
  initial begin wait (selected == 1); if (selected == 1) begin test_order(); finish_run(); end end
  initial begin wait (selected == 2); if (selected == 2) begin test_random(); finish_run(); end end
  initial begin wait (selected == 3); if (selected == 3) begin test_walks(); finish_run(); end end
  initial begin wait (selected == 4); if (selected == 4) begin test_evict(); finish_run(); end end
  initial begin wait (selected == 5); if (selected == 5) begin test_overflow(); finish_run(); end end
  initial begin wait (selected == 6); if (selected == 6) begin test_integrity(); finish_run(); end end
  initial begin wait (selected == 7); if (selected == 7) begin test_credits(); finish_run(); end end
  initial begin wait (selected == 8); if (selected == 8) begin test_apb(); finish_run(); end end
  initial begin wait (selected == 9); if (selected == 9) begin test_core_reset(); finish_run(); end end
  initial begin wait (selected == 10); if (selected == 10) begin test_resets(); finish_run(); end end
  initial begin wait (selected == 11); if (selected == 11) begin test_latency(); finish_run(); end end
  initial begin wait (selected == 12); if (selected == 12) begin test_double_dirty(); finish_run(); end end
  initial begin wait (selected == 13); if (selected == 13) begin test_double_replay(); finish_run(); end end
  initial begin wait (selected == 14); if (selected == 14) begin test_empty_way_write(); finish_run(); end end
  initial begin wait (selected == 15); if (selected == 15) begin test_key_error_install(); finish_run(); end end
  initial begin wait (selected == 16); if (selected == 16) begin test_key_reread(); finish_run(); end end
  initial begin wait (selected == 17); if (selected == 17) begin test_tree_restart(); finish_run(); end end

endmodule
