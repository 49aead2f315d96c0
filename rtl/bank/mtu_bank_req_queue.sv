// ============================================================================
// mtu_bank_req_queue.sv
// Bank request input slots with bypass and credit return
// ============================================================================

// The port register feeds the pipeline directly when no request is waiting,
// which keeps a conflict-free request on the fixed schedule. The top holds
// at most BANK_REQ_CREDITS requests against the bank, so a push never finds
// the queue full.
module mtu_bank_req_queue
  import mtu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Port register
  input  logic                     in_valid,
  input  logic                     in_write,
  input  logic                     in_fresh,
  input  logic                     in_out_of_range,
  input  logic [PAGE_BITS-1:0]     in_page,
  input  logic [LINE_IN_PAGE-1:0]  in_line,
  input  logic [TENANT_BITS-1:0]   in_tenant,
  input  logic [TAG_BITS-1:0]      in_tag,

  // Oldest request
  output logic                     head_valid,
  output logic                     head_write,
  output logic                     head_on_schedule,
  output logic                     head_out_of_range,
  output logic [PAGE_BITS-1:0]     head_page,
  output logic [LINE_IN_PAGE-1:0]  head_line,
  output logic [TENANT_BITS-1:0]   head_tenant,
  output logic [TAG_BITS-1:0]      head_tag,
  input  logic                     pop,

  output logic                     credit
);

  localparam int DEPTH = BANK_REQ_CREDITS;
  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0]                    entry_write;
  logic [DEPTH-1:0]                    entry_out_of_range;
  logic [DEPTH-1:0][PAGE_BITS-1:0]     entry_page;
  logic [DEPTH-1:0][LINE_IN_PAGE-1:0]  entry_line;
  logic [DEPTH-1:0][TENANT_BITS-1:0]   entry_tenant;
  logic [DEPTH-1:0][TAG_BITS-1:0]      entry_tag;

  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS:0]   count;
  logic                  empty;
  logic                  push;
  logic                  pop_entry;

  assign empty = (count == '0);

  // Head selection
  always_comb begin
    if (empty) begin
      head_valid        = in_valid;
      head_write        = in_write;
      head_on_schedule  = in_fresh;
      head_out_of_range = in_out_of_range;
      head_page         = in_page;
      head_line         = in_line;
      head_tenant       = in_tenant;
      head_tag          = in_tag;
    end
    else begin
      head_valid        = 1'b1;
      head_write        = entry_write[read_index];
      head_on_schedule  = 1'b0;
      head_out_of_range = entry_out_of_range[read_index];
      head_page         = entry_page[read_index];
      head_line         = entry_line[read_index];
      head_tenant       = entry_tenant[read_index];
      head_tag          = entry_tag[read_index];
    end
  end

  assign pop_entry = pop && !empty;
  assign push      = in_valid && !(pop && empty);

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index  <= '0;
      write_index <= '0;
      count       <= '0;
      credit      <= 1'b0;
    end
    else begin
      if (pop_entry) begin
        read_index <= read_index + 1'b1;
      end
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      count  <= count + (INDEX_BITS+1)'(push) - (INDEX_BITS+1)'(pop_entry);
      credit <= pop;
    end
  end

  // Entry storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry_write[write_index]        <= in_write;
      entry_out_of_range[write_index] <= in_out_of_range;
      entry_page[write_index]         <= in_page;
      entry_line[write_index]         <= in_line;
      entry_tenant[write_index]       <= in_tenant;
      entry_tag[write_index]          <= in_tag;
    end
  end

endmodule
