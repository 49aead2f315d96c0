// ============================================================================
// mtu_crossbar.sv
// Request crossbar from two port queues to four banks
// ============================================================================

module mtu_crossbar
  import mtu_pkg::*;
#(
  parameter int SLOTS = 4
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  // Read queue
  input  logic [SLOTS-1:0]                       rd_fresh,
  input  logic [SLOTS-1:0]                       rd_out_of_range,
  input  logic [SLOTS-1:0][PAGE_BITS-1:0]        rd_page,
  input  logic [SLOTS-1:0][LINE_IN_PAGE-1:0]     rd_line,
  input  logic [SLOTS-1:0][TENANT_BITS-1:0]      rd_tenant,
  input  logic [SLOTS-1:0][TAG_BITS-1:0]         rd_tag,
  input  logic [BANKS-1:0][SLOTS-1:0]            rd_offer,
  input  logic [SLOTS-1:0]                       rd_allocate,
  output logic [SLOTS-1:0]                       rd_take,

  // Write queue
  input  logic [SLOTS-1:0]                       wr_fresh,
  input  logic [SLOTS-1:0]                       wr_out_of_range,
  input  logic [SLOTS-1:0][PAGE_BITS-1:0]        wr_page,
  input  logic [SLOTS-1:0][LINE_IN_PAGE-1:0]     wr_line,
  input  logic [SLOTS-1:0][TENANT_BITS-1:0]      wr_tenant,
  input  logic [SLOTS-1:0][TAG_BITS-1:0]         wr_tag,
  input  logic [BANKS-1:0][SLOTS-1:0]            wr_offer,
  input  logic [SLOTS-1:0]                       wr_allocate,
  output logic [SLOTS-1:0]                       wr_take,

  // Response ports that can take a fixed response, index 0 read and 1 write
  input  logic [1:0]                             fresh_ok,

  // Bank request ports
  output logic [BANKS-1:0]                       req_valid,
  output logic [BANKS-1:0]                       req_write,
  output logic [BANKS-1:0]                       req_fresh,
  output logic [BANKS-1:0]                       req_out_of_range,
  output logic [BANKS-1:0][PAGE_BITS-1:0]        req_page,
  output logic [BANKS-1:0][LINE_IN_PAGE-1:0]     req_line,
  output logic [BANKS-1:0][TENANT_BITS-1:0]      req_tenant,
  output logic [BANKS-1:0][TAG_BITS-1:0]         req_tag,
  input  logic [BANKS-1:0]                       req_credit
);

  localparam int CREDIT_BITS = $clog2(BANK_REQ_CREDITS + 1);

  logic [SLOTS-1:0][SLOTS-1:0]           read_older_q;
  logic [BANKS-1:0][CREDIT_BITS-1:0]     credits_q;
  logic [BANKS-1:0]                      credit_return_q;
  logic [BANKS-1:0]                      has_credit;
  logic [BANKS-1:0]                      read_first;
  logic [BANKS-1:0]                      grant_read;
  logic [BANKS-1:0]                      grant_write;

  // --------------------------------------------------------------------------
  // Age order across the queues
  // --------------------------------------------------------------------------
  // read_older_q[i][j] is set when read entry i was accepted before write
  // entry j. A read and a write accepted in one cycle count the read first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_older_q <= '0;
    end
    else begin
      for (int i = 0; i < SLOTS; i++) begin
        for (int j = 0; j < SLOTS; j++) begin
          if (wr_allocate[j]) begin
            read_older_q[i][j] <= 1'b1;
          end
          else if (rd_allocate[i]) begin
            read_older_q[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request credits
  // --------------------------------------------------------------------------
  // Returned credits are registered at the boundary and counted one cycle
  // later, but a credit in that register can already be spent.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      has_credit[b] = (credits_q[b] != '0) | credit_return_q[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        credits_q[b] <= CREDIT_BITS'(BANK_REQ_CREDITS);
      end
      credit_return_q <= '0;
    end
    else begin
      credit_return_q <= req_credit;
      for (int b = 0; b < BANKS; b++) begin
        credits_q[b] <= credits_q[b] + CREDIT_BITS'(credit_return_q[b]) - CREDIT_BITS'(grant_read[b] | grant_write[b]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Choice per bank
  // --------------------------------------------------------------------------
  // Each queue offers its oldest entry for the bank; the older of the two
  // goes, if the bank has a free input slot.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_first[b] = 1'b0;
      for (int i = 0; i < SLOTS; i++) begin
        for (int j = 0; j < SLOTS; j++) begin
          if (rd_offer[b][i] && wr_offer[b][j] && read_older_q[i][j]) begin
            read_first[b] = 1'b1;
          end
        end
      end
      grant_read[b]  = has_credit[b] & |rd_offer[b] & (~|wr_offer[b] | read_first[b]);
      grant_write[b] = has_credit[b] & |wr_offer[b] & ~grant_read[b];
    end
  end

  always_comb begin
    rd_take = '0;
    wr_take = '0;
    for (int b = 0; b < BANKS; b++) begin
      rd_take = rd_take | (rd_offer[b] & {SLOTS{grant_read[b]}});
      wr_take = wr_take | (wr_offer[b] & {SLOTS{grant_write[b]}});
    end
  end

  // --------------------------------------------------------------------------
  // Output registers toward the banks
  // --------------------------------------------------------------------------
  // A request is sent fresh only while its response port has room for a
  // fixed response. Otherwise it goes as delayed, so the bank answers it
  // with a credit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid        <= '0;
      req_write        <= '0;
      req_fresh        <= '0;
      req_out_of_range <= '0;
      req_page         <= '0;
      req_line         <= '0;
      req_tenant       <= '0;
      req_tag          <= '0;
    end
    else begin
      for (int b = 0; b < BANKS; b++) begin
        req_valid[b] <= grant_read[b] | grant_write[b];
        req_write[b] <= grant_write[b];
        if (grant_read[b]) begin
          for (int i = 0; i < SLOTS; i++) begin
            if (rd_offer[b][i]) begin
              req_fresh[b]        <= rd_fresh[i] & fresh_ok[0];
              req_out_of_range[b] <= rd_out_of_range[i];
              req_page[b]         <= rd_page[i];
              req_line[b]         <= rd_line[i];
              req_tenant[b]       <= rd_tenant[i];
              req_tag[b]          <= rd_tag[i];
            end
          end
        end
        else if (grant_write[b]) begin
          for (int i = 0; i < SLOTS; i++) begin
            if (wr_offer[b][i]) begin
              req_fresh[b]        <= wr_fresh[i] & fresh_ok[1];
              req_out_of_range[b] <= wr_out_of_range[i];
              req_page[b]         <= wr_page[i];
              req_line[b]         <= wr_line[i];
              req_tenant[b]       <= wr_tenant[i];
              req_tag[b]          <= wr_tag[i];
            end
          end
        end
      end
    end
  end

endmodule
