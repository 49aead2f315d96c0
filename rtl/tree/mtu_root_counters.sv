// ============================================================================
// mtu_root_counters.sv
// Sixteen root counters with write-back lock
// ============================================================================

module mtu_root_counters
  import mtu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Register access
  input  logic                      write_valid,
  input  logic [3:0]                write_index,
  input  logic [NODE_CTR_BITS-1:0]  write_data,
  input  logic [3:0]                read_index,
  output logic [NODE_CTR_BITS-1:0]  read_data,

  // Walker
  input  logic [3:0]                walk_index,
  output logic [NODE_CTR_BITS-1:0]  walk_value,
  output logic                      walk_locked,

  // Write-back
  input  logic                      bump_valid,
  input  logic [3:0]                bump_index,
  output logic [NODE_CTR_BITS-1:0]  bump_value,
  input  logic                      unlock
);

  logic [ROOTS-1:0][NODE_CTR_BITS-1:0] counter;
  logic                                lock_valid;
  logic [3:0]                          lock_index;
  logic [NODE_CTR_BITS-1:0]            selected;

  assign read_data   = counter[read_index];
  assign walk_value  = counter[walk_index];
  assign walk_locked = lock_valid && (lock_index == walk_index);
  assign bump_value  = selected + 1'b1;

  // The write-back's root is chosen a cycle ahead of its increment, since
  // its index holds through the write-back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected <= '0;
    end
    else if (write_valid && (write_index == bump_index)) begin
      selected <= write_data;
    end
    else if (bump_valid) begin
      selected <= bump_value;
    end
    else begin
      selected <= counter[bump_index];
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end
    else begin
      for (int r = 0; r < ROOTS; r++) begin
        if (write_valid && (write_index == 4'(r))) begin
          counter[r] <= write_data;
        end
        else if (bump_valid && (bump_index == 4'(r))) begin
          counter[r] <= bump_value;
        end
      end
    end
  end

  // Lock from the bump until the L8 write has been taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_valid <= 1'b0;
      lock_index <= '0;
    end
    else if (bump_valid) begin
      lock_valid <= 1'b1;
      lock_index <= bump_index;
    end
    else if (unlock) begin
      lock_valid <= 1'b0;
    end
  end

endmodule
