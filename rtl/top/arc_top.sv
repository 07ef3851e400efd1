// ----------------------------------------------------------------------
// arc_top.sv             Shared top of the recoloring engine
// ----------------------------------------------------------------------
module arc_top (
  input  logic           core_clk,
  input  logic           fabric_clk,
  input  logic           core_rst_n,
  input  logic           fabric_rst_n,
  input  logic [127:0]   s_axis_tdata,
  input  logic           s_axis_tvalid,
  input  logic           s_axis_tlast,
  output logic           s_axis_tready,
  output logic [63:0]    m_axis_tdata,
  output logic           m_axis_tvalid,
  output logic           m_axis_tlast,
  input  logic           m_axis_tready,
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [35:0]    scan_in,
  output logic [35:0]    scan_out
);

  // Equal to the default LANES of arc_slice, which is instantiated without an override
  localparam int SLICE_LANES = 3;

  // ======================================================================
  // Resets and the flush handshakes
  // ======================================================================

  logic           core_reset_n;
  logic           fabric_reset_n;
  logic           fabric_reset_seen_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_reset_n)
  );

  // The output side takes the fabric reset through a synchronizer of its own at the east
  // edge, so that m_axis_tvalid and m_axis_tlast fall at once without a path across the die.
  logic           output_reset_n;

  reset_sync u_output_reset_sync (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_out_n (output_reset_n)
  );

  sync_bit u_fabric_reset_seen (
    .clk      (core_clk),
    .data_in  (fabric_reset_n),
    .data_out (fabric_reset_seen_n)
  );

  // Input side. The stream path runs once the input FIFO is cleared on both sides.
  logic           input_request;
  logic           input_request_seen;
  logic           input_acknowledge;
  logic           input_acknowledge_seen;
  logic           input_core_clear;
  logic           core_run;
  logic           input_fabric_clear;
  logic           input_fabric_run;

  sync_bit u_input_request_sync (
    .clk      (fabric_clk),
    .data_in  (input_request),
    .data_out (input_request_seen)
  );

  sync_bit u_input_acknowledge_sync (
    .clk      (core_clk),
    .data_in  (input_acknowledge),
    .data_out (input_acknowledge_seen)
  );

  core_reset_ctrl u_input_core_ctrl (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .fabric_reset_seen_n (fabric_reset_seen_n),
    .acknowledge_seen    (input_acknowledge_seen),
    .flush_request       (input_request),
    .pointer_clear       (input_core_clear),
    .stream_run          (core_run)
  );

  fabric_reset_ctrl u_input_fabric_ctrl (
    .fabric_clk        (fabric_clk),
    .fabric_reset_n    (fabric_reset_n),
    .request_seen      (input_request_seen),
    .side_quiet        (1'b1),
    .flush_acknowledge (input_acknowledge),
    .fabric_clear      (input_fabric_clear),
    .fabric_run        (input_fabric_run)
  );

  // Output side. The output FIFO's write side stays in reset until the fabric side has
  // sent the word on offer and any cut word, however long m_axis_tready stays low, while
  // results wait in the reorder buffer.
  logic           output_request;
  logic           output_request_seen;
  logic           output_acknowledge;
  logic           output_acknowledge_seen;
  logic           output_core_clear;
  logic           output_core_run;
  logic           output_fabric_clear;
  logic           output_fabric_run;
  logic           output_quiet;

  sync_bit u_output_request_sync (
    .clk      (fabric_clk),
    .data_in  (output_request),
    .data_out (output_request_seen)
  );

  sync_bit u_output_acknowledge_sync (
    .clk      (core_clk),
    .data_in  (output_acknowledge),
    .data_out (output_acknowledge_seen)
  );

  core_reset_ctrl u_output_core_ctrl (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .fabric_reset_seen_n (fabric_reset_seen_n),
    .acknowledge_seen    (output_acknowledge_seen),
    .flush_request       (output_request),
    .pointer_clear       (output_core_clear),
    .stream_run          (output_core_run)
  );

  fabric_reset_ctrl u_output_fabric_ctrl (
    .fabric_clk        (fabric_clk),
    .fabric_reset_n    (output_reset_n),
    .request_seen      (output_request_seen),
    .side_quiet        (output_quiet),
    .flush_acknowledge (output_acknowledge),
    .fabric_clear      (output_fabric_clear),
    .fabric_run        (output_fabric_run)
  );

  // ======================================================================
  // Input FIFO and parser
  // ======================================================================

  logic           beat_valid;
  logic [127:0]   beat_data;
  logic           beat_last;
  logic           beat_ready;
  logic           stage_write_valid;
  logic [127:0]   stage_write_data;
  logic           stage_commit;
  logic [59:0]    stage_header;
  logic           stage_rollback;
  logic [10:0]    stage_used;
  logic [3:0]     header_count;
  logic           order_valid;
  logic           order_is_answer;
  logic           order_pop;
  logic [63:0]    answer_word;
  logic           answer_pop;

  stream_in_fifo u_stream_in_fifo (
    .fabric_clk      (fabric_clk),
    .fabric_reset_n  (fabric_reset_n),
    .fabric_run      (input_fabric_run),
    .request_seen    (input_request_seen),
    .fabric_clear    (input_fabric_clear),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .core_clk        (core_clk),
    .core_run        (core_run),
    .core_clear      (input_core_clear),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_ready      (beat_ready)
  );

  stream_parser #(
    .LANES (SLICE_LANES)
  ) u_stream_parser (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .core_run          (core_run),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_last         (beat_last),
    .beat_ready        (beat_ready),
    .stage_write_valid (stage_write_valid),
    .stage_write_data  (stage_write_data),
    .stage_commit      (stage_commit),
    .stage_header      (stage_header),
    .stage_rollback    (stage_rollback),
    .stage_used        (stage_used),
    .header_count      (header_count),
    .order_valid       (order_valid),
    .order_is_answer   (order_is_answer),
    .order_pop         (order_pop),
    .answer_word       (answer_word),
    .answer_pop        (answer_pop)
  );

  // ======================================================================
  // Staging and dispatch
  // ======================================================================

  logic           header_valid;
  logic [59:0]    header_word;
  logic           header_pop;
  logic           read_request;
  logic           read_grant;
  logic           read_data_valid;
  logic [127:0]   read_data;
  logic [3:0]     slice_ready;
  logic [3:0]     slice_idle;
  logic [3:0]     load_valid;
  logic           load_last;
  logic [127:0]   load_data;
  logic           record_valid;
  logic [1:0]     record_slice;
  logic           record_pop;

  tile_stage u_tile_stage (
    .core_clk        (core_clk),
    .core_run        (core_run),
    .write_valid     (stage_write_valid),
    .write_data      (stage_write_data),
    .commit          (stage_commit),
    .commit_header   (stage_header),
    .rollback        (stage_rollback),
    .used            (stage_used),
    .header_valid    (header_valid),
    .header_word     (header_word),
    .header_pop      (header_pop),
    .header_count    (header_count),
    .read_request    (read_request),
    .read_grant      (read_grant),
    .read_data_valid (read_data_valid),
    .read_data       (read_data)
  );

  tile_dispatch u_tile_dispatch (
    .core_clk        (core_clk),
    .core_run        (core_run),
    .header_valid    (header_valid),
    .header_word     (header_word),
    .header_pop      (header_pop),
    .read_request    (read_request),
    .read_grant      (read_grant),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .slice_ready     (slice_ready),
    .slice_idle      (slice_idle),
    .load_valid      (load_valid),
    .load_last       (load_last),
    .load_data       (load_data),
    .record_valid    (record_valid),
    .record_slice    (record_slice),
    .record_pop      (record_pop)
  );

  // ======================================================================
  // Slices and their spine registers
  // ======================================================================

  logic [3:0]     result_ready;
  logic [3:0]     result_valid;
  logic [3:0]     result_last;
  logic [63:0]    result_data [4];

  logic [3:0]     slice_rst_n;
  logic [3:0]     ld_valid;
  logic [3:0]     ld_last;
  logic [127:0]   ld_data [4];
  logic [3:0]     ld_ready;
  logic [3:0]     res_valid;
  logic [3:0]     res_last;
  logic [63:0]    res_data [4];
  logic [3:0]     res_ready;
  logic [3:0]     st_idle;
  logic [7:0]     unused_scan_out [4];

  for (genvar s = 0; s < 4; s++) begin : g_port
    slice_port u_port (
      .core_clk     (core_clk),
      .core_run     (core_run),
      .load_valid   (load_valid[s]),
      .load_last    (load_last),
      .load_data    (load_data),
      .result_ready (result_ready[s]),
      .ready        (slice_ready[s]),
      .idle         (slice_idle[s]),
      .result_valid (result_valid[s]),
      .result_last  (result_last[s]),
      .result_data  (result_data[s]),
      .slice_rst_n  (slice_rst_n[s]),
      .ld_valid     (ld_valid[s]),
      .ld_last      (ld_last[s]),
      .ld_data      (ld_data[s]),
      .ld_ready     (ld_ready[s]),
      .res_ready    (res_ready[s]),
      .res_valid    (res_valid[s]),
      .res_last     (res_last[s]),
      .res_data     (res_data[s]),
      .st_idle      (st_idle[s])
    );
  end

  arc_slice u_slice0 (
    .core_clk  (core_clk),
    .rst_n     (slice_rst_n[0]),
    .ld_valid  (ld_valid[0]),
    .ld_last   (ld_last[0]),
    .ld_data   (ld_data[0]),
    .ld_ready  (ld_ready[0]),
    .res_valid (res_valid[0]),
    .res_last  (res_last[0]),
    .res_data  (res_data[0]),
    .res_ready (res_ready[0]),
    .st_idle   (st_idle[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:0]),
    .scan_out  (unused_scan_out[0])
  );

  arc_slice u_slice1 (
    .core_clk  (core_clk),
    .rst_n     (slice_rst_n[1]),
    .ld_valid  (ld_valid[1]),
    .ld_last   (ld_last[1]),
    .ld_data   (ld_data[1]),
    .ld_ready  (ld_ready[1]),
    .res_valid (res_valid[1]),
    .res_last  (res_last[1]),
    .res_data  (res_data[1]),
    .res_ready (res_ready[1]),
    .st_idle   (st_idle[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:8]),
    .scan_out  (unused_scan_out[1])
  );

  arc_slice u_slice2 (
    .core_clk  (core_clk),
    .rst_n     (slice_rst_n[2]),
    .ld_valid  (ld_valid[2]),
    .ld_last   (ld_last[2]),
    .ld_data   (ld_data[2]),
    .ld_ready  (ld_ready[2]),
    .res_valid (res_valid[2]),
    .res_last  (res_last[2]),
    .res_data  (res_data[2]),
    .res_ready (res_ready[2]),
    .st_idle   (st_idle[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[23:16]),
    .scan_out  (unused_scan_out[2])
  );

  arc_slice u_slice3 (
    .core_clk  (core_clk),
    .rst_n     (slice_rst_n[3]),
    .ld_valid  (ld_valid[3]),
    .ld_last   (ld_last[3]),
    .ld_data   (ld_data[3]),
    .ld_ready  (ld_ready[3]),
    .res_valid (res_valid[3]),
    .res_last  (res_last[3]),
    .res_data  (res_data[3]),
    .res_ready (res_ready[3]),
    .st_idle   (st_idle[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[31:24]),
    .scan_out  (unused_scan_out[3])
  );

  // ======================================================================
  // Result collection, reorder buffer and output FIFO
  // ======================================================================

  logic           reorder_write_valid;
  logic [63:0]    reorder_write_word;
  logic           reorder_write_space;
  logic           out_write_valid;
  logic [63:0]    out_write_word;
  logic           out_write_space;

  order_collect u_order_collect (
    .core_clk        (core_clk),
    .core_run        (core_run),
    .order_valid     (order_valid),
    .order_is_answer (order_is_answer),
    .order_pop       (order_pop),
    .answer_word     (answer_word),
    .answer_pop      (answer_pop),
    .record_valid    (record_valid),
    .record_slice    (record_slice),
    .record_pop      (record_pop),
    .result_valid    (result_valid),
    .result_last     (result_last),
    .result_data     (result_data),
    .result_ready    (result_ready),
    .write_space     (reorder_write_space),
    .write_valid     (reorder_write_valid),
    .write_word      (reorder_write_word)
  );

  result_reorder u_result_reorder (
    .core_clk    (core_clk),
    .core_run    (core_run),
    .write_valid (reorder_write_valid),
    .write_word  (reorder_write_word),
    .write_space (reorder_write_space),
    .read_space  (out_write_space),
    .read_valid  (out_write_valid),
    .read_word   (out_write_word)
  );

  stream_out_fifo u_stream_out_fifo (
    .core_clk       (core_clk),
    .core_run       (output_core_run),
    .core_clear     (output_core_clear),
    .write_valid    (out_write_valid),
    .write_word     (out_write_word),
    .write_space    (out_write_space),
    .fabric_clk     (fabric_clk),
    .fabric_reset_n (output_reset_n),
    .fabric_run     (output_fabric_run),
    .fabric_clear   (output_fabric_clear),
    .output_quiet   (output_quiet),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready)
  );

  // Chains are stitched after placement
  logic           unused_scan_in;

  assign unused_scan_in = &{1'b0, scan_in[35:32]};
  assign scan_out       = '0;

endmodule
