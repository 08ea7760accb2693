// AXI4-Lite slave and the axi_clk side of the register bridge.
// One transfer at a time: we take it, flip the request toggle and wait for the clk side's
// completion toggle, whose response stays in clk-side registers until the next request. While the
// clk domain is in reset we accept nothing and an open transfer ends with SLVERR. rst_n also
// reaches us through a reset synchronizer of our own, whose output resets the ready registers, so
// the readies fall as soon as rst_n asserts, where clk_hold comes up to two edges later. After our
// own reset the readies stay low until the clk side reports that it is idle.
module xtc_top_axi (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        rst_on_axi_n,
  input  logic        scan_en,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [19:2] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [19:2] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  output logic        axi_hold,
  output logic        request_toggle,
  output logic        request_write,
  output logic [19:2] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,

  input  logic        clk_hold,
  input  logic        master_busy,
  input  logic        done_toggle,
  input  logic [1:0]  response_code,
  input  logic [31:0] response_data
);

  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    WAIT_IDLE,
    IDLE,
    WAIT_RESPONSE,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  // Hold flag, set only through the synchronizer
  xtc_sync_bit u_hold (
    .clk      (axi_clk),
    .async_in (!rst_n),
    .sync_out (axi_hold)
  );

  state_t     state;
  logic       write_ready;
  logic       read_ready;
  logic       taken;
  logic       hold_any;
  logic       done_seen;
  logic       done_pending;
  logic       issue;
  logic [1:0] response;

  assign hold_any = axi_hold || clk_hold;
  assign done_pending = (done_toggle != done_seen);
  assign taken = write_ready || read_ready;
  assign issue = taken && !clk_hold;

  // Toggles, without asynchronous reset
  always_ff @(posedge axi_clk) begin
    if (axi_hold) begin
      request_toggle <= 1'b0;
    end else if (issue) begin
      request_toggle <= !request_toggle;
    end

    if (hold_any || state == WAIT_IDLE || (state == WAIT_RESPONSE && done_pending)) begin
      done_seen <= done_toggle;
    end
  end

  // Request fields, read by the clk side only after the toggle flips
  logic request_clock;

  xtc_clock_gate u_request_gate (
    .clk         (axi_clk),
    .enable      (taken),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (write_ready) begin
      request_write <= 1'b1;
      request_address <= s_axil_awaddr[19:2];
      request_wdata <= s_axil_wdata;
      request_wstrb <= s_axil_wstrb;
    end else if (read_ready) begin
      request_write <= 1'b0;
      request_address <= s_axil_araddr[19:2];
    end
  end

  // Ready registers. Besides our own reset, the synchronizer of rst_n
  // clears them at its asynchronous assertion, so no edge after rst_n
  // asserts sees a ready and the sequence below takes nothing there. A
  // ready is high for one cycle, and the sequence moves on at the
  // handshake.
  logic ready_rst_n;

  assign ready_rst_n = rst_n && rst_on_axi_n;

  always_ff @(posedge axi_clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      if (state == IDLE && !taken && !hold_any) begin
        if (s_axil_awvalid && s_axil_wvalid) begin
          write_ready <= 1'b1;
        end else if (s_axil_arvalid) begin
          read_ready <= 1'b1;
        end
      end
    end
  end

  // Transfer sequence
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_IDLE;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
      response <= 2'b00;
    end else begin
      case (state)
        WAIT_IDLE: begin
          if (!hold_any && !master_busy) begin
            state <= IDLE;
          end
        end

        // The ready registers take the transfer; a transfer taken just
        // before rst_n asserts ends with SLVERR once clk_hold is seen.
        IDLE: begin
          if (taken) begin
            if (clk_hold) begin
              state <= write_ready ? WRITE_RESPONSE : READ_RESPONSE;
              response <= RESPONSE_SLVERR;
              s_axil_bvalid <= write_ready;
              s_axil_rvalid <= read_ready;
            end else begin
              state <= WAIT_RESPONSE;
            end
          end
        end

        // The hold flag wins over a completion seen in the same cycle
        WAIT_RESPONSE: begin
          if (clk_hold || done_pending) begin
            response <= clk_hold ? RESPONSE_SLVERR : response_code;
            if (request_write) begin
              state <= WRITE_RESPONSE;
              s_axil_bvalid <= 1'b1;
            end else begin
              state <= READ_RESPONSE;
              s_axil_rvalid <= 1'b1;
            end
          end
        end

        WRITE_RESPONSE: begin
          if (s_axil_bready) begin
            state <= IDLE;
            s_axil_bvalid <= 1'b0;
          end
        end

        READ_RESPONSE: begin
          if (s_axil_rready) begin
            state <= IDLE;
            s_axil_rvalid <= 1'b0;
          end
        end

        default: begin
          state <= WAIT_IDLE;
        end
      endcase
    end
  end

  // Read data, loaded in the same cycles as s_axil_rvalid is set. The gate
  // opens on our own registers alone, because clk_hold and the completion toggle come
  // from the clk domain. It also opens while rst_n is low, because a
  // simulation whose reset starts low sees no falling edge and applies the
  // reset value only at a clock edge.
  logic read_clock;

  xtc_clock_gate u_read_gate (
    .clk         (axi_clk),
    .enable      (read_ready || state == WAIT_RESPONSE || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_rdata <= 32'd0;
    end else begin
      if (read_ready && clk_hold) begin
        s_axil_rdata <= 32'd0;
      end else if (state == WAIT_RESPONSE && (clk_hold || done_pending) && !request_write) begin
        s_axil_rdata <= clk_hold ? 32'd0 : response_data;
      end
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign s_axil_arready = read_ready;

  assign s_axil_bresp = response;
  assign s_axil_rresp = response;

  // Check of the handshake
  // The checks wait until the reset has been seen low. Before that the
  // synchronized reset is only the random start state of its flops, and in
  // a gate-level run it can read high while the reset port is low.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  one_request_per_transfer : assert property (@(posedge axi_clk) disable iff (!rst_n || !reset_seen)
    issue |-> !done_pending);

endmodule
