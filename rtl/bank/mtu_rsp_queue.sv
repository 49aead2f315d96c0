// ============================================================================
// mtu_rsp_queue.sv
// Response queue, response port register and credits
// ============================================================================

// A response marked fixed always takes the port register at once and spends
// no credit, because the top keeps room for it. Every other response spends
// a credit and waits in the queue while none is in hand. The pipeline admits
// a request that may answer late only while the queue can hold every such
// response still in flight, so the queue never overflows.
module mtu_rsp_queue
  import mtu_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_mode,

  // Response from the pipeline
  input  logic                       in_valid,
  input  logic                       in_fixed,
  input  logic                       in_write,
  input  logic [TAG_BITS-1:0]        in_tag,
  input  logic [KEY_SLOT_BITS-1:0]   in_key_slot,
  input  logic [MAJOR_BITS-1:0]      in_major,
  input  logic [MINOR_BITS-1:0]      in_minor,
  input  logic [STATUS_BITS-1:0]     in_status,
  input  logic                       in_reencrypt,

  output logic [$clog2(DEPTH+1)-1:0] count,

  // Response port
  input  logic                       credit_return,
  output logic                       rsp_valid,
  output logic                       rsp_write,
  output logic                       rsp_fixed,
  output logic [TAG_BITS-1:0]        rsp_tag,
  output logic [KEY_SLOT_BITS-1:0]   rsp_key_slot,
  output logic [MAJOR_BITS-1:0]      rsp_major,
  output logic [MINOR_BITS-1:0]      rsp_minor,
  output logic [STATUS_BITS-1:0]     rsp_status,
  output logic                       rsp_reencrypt
);

  localparam int INDEX_BITS  = $clog2(DEPTH);
  localparam int COUNT_BITS  = $clog2(DEPTH+1);
  localparam int CREDIT_BITS = $clog2(BANK_RSP_CREDITS+1);
  localparam int ENTRY_BITS  = 1 + TAG_BITS + KEY_SLOT_BITS + MAJOR_BITS + MINOR_BITS + STATUS_BITS + 1;

  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [INDEX_BITS-1:0]            read_index;
  logic [INDEX_BITS-1:0]            write_index;
  logic [CREDIT_BITS-1:0]           credits;
  logic                             credit_ok;
  logic                             send_fixed;
  logic                             send_bypass;
  logic                             send_head;
  logic                             push;
  logic                             queue_empty;
  logic [ENTRY_BITS-1:0]            in_entry;
  logic [ENTRY_BITS-1:0]            send_entry;

  assign in_entry = {in_write, in_tag, in_key_slot, in_major, in_minor, in_status, in_reencrypt};

  assign queue_empty = (count == '0);
  // A credit returned in this cycle can be spent at once
  assign credit_ok   = (credits != '0) || credit_return;

  // Port register source
  assign send_fixed  = in_valid && in_fixed;
  assign send_head   = credit_ok && !send_fixed && !queue_empty;
  assign send_bypass = credit_ok && !send_fixed && queue_empty && in_valid;
  assign push        = in_valid && !send_fixed && !send_bypass;

  assign send_entry  = send_head ? entry[read_index] : in_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index  <= '0;
      write_index <= '0;
      count       <= '0;
      credits     <= CREDIT_BITS'(BANK_RSP_CREDITS);
      rsp_valid   <= 1'b0;
      rsp_fixed   <= 1'b0;
    end
    else begin
      if (send_head) begin
        read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      if (push) begin
        write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      count     <= count + COUNT_BITS'(push) - COUNT_BITS'(send_head);
      credits   <= credits + CREDIT_BITS'(credit_return) - CREDIT_BITS'(send_head || send_bypass);
      rsp_valid <= send_fixed || send_head || send_bypass;
      rsp_fixed <= send_fixed;
    end
  end

  // A credit returned for a fixed response would let the queue overrun the top
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (32'(credits) + 32'(credit_return) <= BANK_RSP_CREDITS);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    mtu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push && (write_index == INDEX_BITS'(i))) || !rst_n),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_entry;
    end

    assign entry[i] = stored;
  end

  // Response fields are held between responses. Only the small fields are
  // reset, so no control output is unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_write     <= 1'b0;
      rsp_tag       <= '0;
      rsp_status    <= '0;
      rsp_reencrypt <= 1'b0;
    end
    else if (send_fixed || send_head || send_bypass) begin
      {rsp_write, rsp_tag} <= send_entry[ENTRY_BITS-1 -: 1 + TAG_BITS];
      {rsp_status, rsp_reencrypt} <= send_entry[STATUS_BITS:0];
    end
  end

  always_ff @(posedge clk) begin
    if (send_fixed || send_head || send_bypass) begin
      {rsp_key_slot, rsp_major, rsp_minor} <= send_entry[STATUS_BITS+1 +: KEY_SLOT_BITS + MAJOR_BITS + MINOR_BITS];
    end
  end

endmodule
