// ============================================================================
// mtu_apb_slave.sv
// APB slave and the APB half of the register crossing
// ============================================================================

module mtu_apb_slave (
  input  logic        pclk,
  input  logic        rst_n,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // Crossing to the core domain
  output logic        cross_request,
  output logic        cross_write,
  output logic [9:0]  cross_address,
  output logic [31:0] cross_write_data,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data,
  input  logic        core_error,
  input  logic        core_in_reset,
  input  logic        core_irq
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_DONE
  } state_t;

  state_t state_q;
  logic   request_q;
  logic   ready_q;
  logic   acknowledge;
  logic   core_down;

  // --------------------------------------------------------------------------
  // Synchronisers from the core
  // --------------------------------------------------------------------------
  mtu_sync u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .async_in (core_acknowledge),
    .sync_out (acknowledge)
  );

  // Resets to "core running", so that an access in the first cycle after an
  // APB reset alone is carried out. A core that is really in reset is seen
  // two cycles later and the access then ends with pslverr.
  mtu_sync u_core_reset_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .async_in (core_in_reset),
    .sync_out (core_down)
  );

  mtu_sync u_irq_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .async_in (core_irq),
    .sync_out (irq)
  );

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------
  // Four-phase handshake: a request is raised only once the acknowledge of
  // the previous one has fallen. While the core is seen in reset no request
  // is raised, and one in flight is dropped and ends with pslverr.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state_q   <= STATE_IDLE;
      request_q <= 1'b0;
      ready_q   <= 1'b0;
      pslverr   <= 1'b0;
      prdata    <= '0;
    end
    else begin
      case (state_q)
        STATE_IDLE: begin
          if (psel && !acknowledge) begin
            if (core_down) begin
              state_q <= STATE_DONE;
              ready_q <= 1'b1;
              pslverr <= 1'b1;
              prdata  <= '0;
            end
            else begin
              state_q   <= STATE_WAIT;
              request_q <= 1'b1;
            end
          end
        end
        STATE_WAIT: begin
          if (core_down) begin
            state_q   <= STATE_DONE;
            request_q <= 1'b0;
            ready_q   <= 1'b1;
            pslverr   <= 1'b1;
            prdata    <= '0;
          end
          else if (acknowledge) begin
            state_q   <= STATE_DONE;
            request_q <= 1'b0;
            ready_q   <= 1'b1;
            pslverr   <= core_error;
            prdata    <= core_error ? '0 : core_read_data;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
          ready_q <= 1'b0;
          pslverr <= 1'b0;
          prdata  <= '0;
        end
      endcase
    end
  end

  assign pready        = ready_q & rst_n;
  assign cross_request = request_q;

  // --------------------------------------------------------------------------
  // Request hold registers
  // --------------------------------------------------------------------------
  // Loaded only while no request is raised and the core has dropped its
  // acknowledge, so they are stable whenever the core samples them. They have
  // no reset, because an APB reset must not change a write the core is
  // applying.
  always_ff @(posedge pclk) begin
    if (state_q == STATE_IDLE && psel && !acknowledge) begin
      cross_write      <= pwrite;
      cross_address    <= paddr[11:2];
      cross_write_data <= pwdata;
    end
  end

  logic unused_apb;
  assign unused_apb = ^{penable, paddr[1:0]};

endmodule
