// Hillside-XTC top level
module xtc_top
  import xtc_pkg::*;
(
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [20:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [20:0]  scan_out,
  input  logic         tone_in_valid,
  input  logic         tone_in_sos,
  input  logic [191:0] tone_in_data,
  output logic         tone_out_valid,
  output logic         tone_out_sos,
  output logic [191:0] tone_out_data,
  input  logic         err_in_valid,
  input  logic [127:0] err_in_data,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  s_axil_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  s_axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp
);

  // Resets; each hold flag samples its own domain's synchronized reset through a synchronizer
  // verilator lint_off SYNCASYNCNET
  logic clk_rst_n;
  logic axi_sync_rst_n;
  // verilator lint_on SYNCASYNCNET
  logic rst_on_axi_n;

  xtc_reset_sync u_clk_reset (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (clk_rst_n)
  );

  xtc_reset_sync u_axi_reset (
    .clk          (axi_clk),
    .reset_n      (axi_rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (axi_sync_rst_n)
  );

  // rst_n on axi_clk, for the AXI slave alone: it resets the slave's ready
  // registers, so the readies fall as soon as rst_n asserts. It releases two
  // axi_clk edges after rst_n, which is after the clk domain's own
  // synchronizer, and clk_hold keeps the slave idle until the clk side is
  // out of reset.
  xtc_reset_sync u_clk_reset_axi (
    .clk          (axi_clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (rst_on_axi_n)
  );

  // Tone admission
  logic                     accept;
  logic [3:0]               admit;
  logic [1:0]               accept_partition;
  logic                     accept_sos;
  logic [6:0]               accept_group;
  logic [1:0]               accept_position;
  logic                     accept_capture;
  logic [191:0]             accept_data;
  logic                     sync_start;
  logic [15:0]              symbol_index;
  logic [3:0]               budget_ok;
  logic [3:0]               partition_room;
  logic                     accept_vector;
  logic [3:0][VECTOR_TAG_BITS-1:0] allocate_tag;
  logic                     drop_spacing_event;
  logic                     drop_excess_event;
  logic                     drop_wait_event;
  logic                     err_excess_event;
  logic [15:0]              sync_period;
  logic [15:0]              sync_phase;

  xtc_top_admission u_admission (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .tone_in_valid      (tone_in_valid),
    .tone_in_sos        (tone_in_sos),
    .tone_in_data       (tone_in_data),
    .sync_period        (sync_period),
    .sync_phase         (sync_phase),
    .budget_ok          (budget_ok),
    .partition_room     (partition_room),
    .accept             (accept),
    .admit              (admit),
    .accept_partition   (accept_partition),
    .accept_sos         (accept_sos),
    .accept_group       (accept_group),
    .accept_position    (accept_position),
    .accept_vector      (accept_vector),
    .accept_capture     (accept_capture),
    .accept_data        (accept_data),
    .sync_start         (sync_start),
    .symbol_index       (symbol_index),
    .drop_spacing_event (drop_spacing_event),
    .drop_excess_event  (drop_excess_event),
    .drop_wait_event    (drop_wait_event)
  );

  // Start queues
  logic                     vector_enable;
  logic                     adapt_enable;
  logic [3:0]               tone_start;
  logic [3:0][6:0]          tone_group;
  logic [3:0][1:0]          tone_position;
  logic [3:0][TAG_BITS-1:0] tone_tag;
  logic [3:0]               tone_vector;
  logic [3:0]               tone_capture;
  logic [3:0]               tone_superseded;
  logic [3:0][191:0]        tone_data;

  for (genvar p = 0; p < 4; p++) begin : g_alignment
    xtc_top_alignment u_alignment (
      .clk             (clk),
      .rst_n           (clk_rst_n),
      .scan_en         (scan_en),
      .admit           (admit[p]),
      .accept_group    (accept_group),
      .accept_position (accept_position),
      .accept_tag      (allocate_tag[p]),
      .accept_capture  (accept_capture),
      .vector_enable   (vector_enable),
      .adapt_enable    (adapt_enable),
      .sync_start      (sync_start),
      .budget_ok       (budget_ok[p]),
      .tone_start      (tone_start[p]),
      .tone_group      (tone_group[p]),
      .tone_position   (tone_position[p]),
      .tone_tag        (tone_tag[p]),
      .tone_vector     (tone_vector[p]),
      .tone_capture    (tone_capture[p]),
      .tone_superseded (tone_superseded[p])
    );
  end

  // Error distributor
  logic [3:0]   err_valid;
  logic [6:0]   err_group;
  logic [127:0] err_data;
  logic         err_sync;

  xtc_top_error u_error (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .err_in_valid     (err_in_valid),
    .err_in_data      (err_in_data),
    .sync_start       (sync_start),
    .err_valid        (err_valid),
    .err_group        (err_group),
    .err_data         (err_data),
    .err_sync         (err_sync),
    .err_excess_event (err_excess_event)
  );

  // Tone slots and output register
  logic [3:0]               result_valid;
  logic [3:0][2:0]          result_victim;
  logic [3:0][TAG_BITS-1:0] result_tag;
  logic [3:0][23:0]         result_data;

  xtc_top_merge u_merge (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .scan_en          (scan_en),
    .accept           (accept),
    .accept_partition (accept_partition),
    .accept_sos       (accept_sos),
    .accept_vector    (accept_vector),
    .accept_data      (accept_data),
    .allocate_tag     (allocate_tag),
    .partition_room   (partition_room),
    .tone_start       (tone_start),
    .tone_tag         (tone_tag),
    .tone_data        (tone_data),
    .result_valid     (result_valid),
    .result_victim    (result_victim),
    .result_tag       (result_tag),
    .result_data      (result_data),
    .tone_out_valid   (tone_out_valid),
    .tone_out_sos     (tone_out_sos),
    .tone_out_data    (tone_out_data)
  );

  // AXI slave and register bridge
  logic             axi_hold;
  logic             clk_hold;
  logic             request_toggle;
  logic             request_write;
  logic [19:2]      request_address;
  logic [31:0]      request_wdata;
  logic [3:0]       request_wstrb;
  logic             master_busy;
  logic             done_toggle;
  logic [1:0]       response_code;
  logic [31:0]      response_data;
  logic             top_request;
  logic [3:0]       partition_request;
  logic             bus_write;
  logic [15:2]      bus_address;
  logic [31:0]      bus_wdata;
  logic [3:0]       bus_wstrb;
  logic             top_ack;
  logic             top_error;
  logic [31:0]      top_rdata;
  logic [3:0]       partition_ack;
  logic [3:0]       partition_error;
  logic [3:0][31:0] partition_rdata;

  xtc_top_axi u_axi (
    .axi_clk         (axi_clk),
    .rst_n           (axi_sync_rst_n),
    .rst_on_axi_n    (rst_on_axi_n),
    .scan_en         (scan_en),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr[19:2]),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr[19:2]),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .axi_hold        (axi_hold),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .clk_hold        (clk_hold),
    .master_busy     (master_busy),
    .done_toggle     (done_toggle),
    .response_code   (response_code),
    .response_data   (response_data)
  );

  xtc_top_bridge u_bridge (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .axi_hold          (axi_hold),
    .request_toggle    (request_toggle),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .request_wstrb     (request_wstrb),
    .clk_hold          (clk_hold),
    .master_busy       (master_busy),
    .done_toggle       (done_toggle),
    .response_code     (response_code),
    .response_data     (response_data),
    .top_request       (top_request),
    .partition_request (partition_request),
    .bus_write         (bus_write),
    .bus_address       (bus_address),
    .bus_wdata         (bus_wdata),
    .bus_wstrb         (bus_wstrb),
    .top_ack           (top_ack),
    .top_error         (top_error),
    .top_rdata         (top_rdata),
    .partition_ack     (partition_ack),
    .partition_error   (partition_error),
    .partition_rdata   (partition_rdata)
  );

  // Top registers
  logic [3:0] mu;
  logic       clear_start;
  logic [3:0] clear_busy;

  xtc_top_registers u_registers (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .bus_request        (top_request),
    .bus_write          (bus_write),
    .bus_address        (bus_address),
    .bus_wdata          (bus_wdata[15:0]),
    .bus_wstrb          (bus_wstrb[1:0]),
    .bus_ack            (top_ack),
    .bus_error          (top_error),
    .bus_rdata          (top_rdata),
    .vector_enable      (vector_enable),
    .adapt_enable       (adapt_enable),
    .mu                 (mu),
    .sync_period        (sync_period),
    .sync_phase         (sync_phase),
    .clear_start        (clear_start),
    .symbol_index       (symbol_index),
    .clear_busy         (clear_busy),
    .drop_spacing_event (drop_spacing_event),
    .drop_wait_event    (drop_wait_event),
    .drop_excess_event  (drop_excess_event),
    .err_excess_event   (err_excess_event)
  );

  // Partitions
  xtc_part u_part0 (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .tone_start      (tone_start[0]),
    .tone_group      (tone_group[0]),
    .tone_position   (tone_position[0]),
    .tone_tag        (tone_tag[0]),
    .tone_vector     (tone_vector[0]),
    .tone_capture    (tone_capture[0]),
    .tone_superseded (tone_superseded[0]),
    .tone_data       (tone_data[0]),
    .res_valid       (result_valid[0]),
    .res_victim      (result_victim[0]),
    .res_tag         (result_tag[0]),
    .res_data        (result_data[0]),
    .err_valid       (err_valid[0]),
    .err_group       (err_group),
    .err_data        (err_data),
    .sync_start      (err_sync),
    .mu              (mu),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy[0]),
    .reg_req         (partition_request[0]),
    .reg_write       (bus_write),
    .reg_addr        (bus_address),
    .reg_wdata       (bus_wdata),
    .reg_wstrb       (bus_wstrb),
    .reg_ack         (partition_ack[0]),
    .reg_error       (partition_error[0]),
    .reg_rdata       (partition_rdata[0])
  );

  xtc_part u_part1 (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .tone_start      (tone_start[1]),
    .tone_group      (tone_group[1]),
    .tone_position   (tone_position[1]),
    .tone_tag        (tone_tag[1]),
    .tone_vector     (tone_vector[1]),
    .tone_capture    (tone_capture[1]),
    .tone_superseded (tone_superseded[1]),
    .tone_data       (tone_data[1]),
    .res_valid       (result_valid[1]),
    .res_victim      (result_victim[1]),
    .res_tag         (result_tag[1]),
    .res_data        (result_data[1]),
    .err_valid       (err_valid[1]),
    .err_group       (err_group),
    .err_data        (err_data),
    .sync_start      (err_sync),
    .mu              (mu),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy[1]),
    .reg_req         (partition_request[1]),
    .reg_write       (bus_write),
    .reg_addr        (bus_address),
    .reg_wdata       (bus_wdata),
    .reg_wstrb       (bus_wstrb),
    .reg_ack         (partition_ack[1]),
    .reg_error       (partition_error[1]),
    .reg_rdata       (partition_rdata[1])
  );

  xtc_part u_part2 (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .tone_start      (tone_start[2]),
    .tone_group      (tone_group[2]),
    .tone_position   (tone_position[2]),
    .tone_tag        (tone_tag[2]),
    .tone_vector     (tone_vector[2]),
    .tone_capture    (tone_capture[2]),
    .tone_superseded (tone_superseded[2]),
    .tone_data       (tone_data[2]),
    .res_valid       (result_valid[2]),
    .res_victim      (result_victim[2]),
    .res_tag         (result_tag[2]),
    .res_data        (result_data[2]),
    .err_valid       (err_valid[2]),
    .err_group       (err_group),
    .err_data        (err_data),
    .sync_start      (err_sync),
    .mu              (mu),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy[2]),
    .reg_req         (partition_request[2]),
    .reg_write       (bus_write),
    .reg_addr        (bus_address),
    .reg_wdata       (bus_wdata),
    .reg_wstrb       (bus_wstrb),
    .reg_ack         (partition_ack[2]),
    .reg_error       (partition_error[2]),
    .reg_rdata       (partition_rdata[2])
  );

  xtc_part u_part3 (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .tone_start      (tone_start[3]),
    .tone_group      (tone_group[3]),
    .tone_position   (tone_position[3]),
    .tone_tag        (tone_tag[3]),
    .tone_vector     (tone_vector[3]),
    .tone_capture    (tone_capture[3]),
    .tone_superseded (tone_superseded[3]),
    .tone_data       (tone_data[3]),
    .res_valid       (result_valid[3]),
    .res_victim      (result_victim[3]),
    .res_tag         (result_tag[3]),
    .res_data        (result_data[3]),
    .err_valid       (err_valid[3]),
    .err_group       (err_group),
    .err_data        (err_data),
    .sync_start      (err_sync),
    .mu              (mu),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy[3]),
    .reg_req         (partition_request[3]),
    .reg_write       (bus_write),
    .reg_addr        (bus_address),
    .reg_wdata       (bus_wdata),
    .reg_wstrb       (bus_wstrb),
    .reg_ack         (partition_ack[3]),
    .reg_error       (partition_error[3]),
    .reg_rdata       (partition_rdata[3])
  );

  // The top's own chains are stitched after placement
  assign scan_out[20:16] = 5'd0;

endmodule
