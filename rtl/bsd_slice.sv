// =====================================================================
// bsd_slice.sv : beam-search decoder slice top level
// =====================================================================

module bsd_slice #(
  parameter int BEAM_WIDTH = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [319:0] s_axis_tdata,
  input  logic [23:0]  s_axis_tuser,
  input  logic         s_axis_tlast,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic [29:0]  m_axis_tuser,
  output logic         m_axis_tlast,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int W  = BEAM_WIDTH;
  localparam int RB = $clog2(BEAM_WIDTH);

  // =====================================================================
  // Resets
  // =====================================================================

  // Units that read a copy of the core reset's last stage
  localparam int RESET_INGRESS   = 0;
  localparam int RESET_SEQUENCER = 1;
  localparam int RESET_EXPANDER  = 2;
  localparam int RESET_MERGE     = 3;
  localparam int RESET_SORTER    = 4;
  localparam int RESET_TRACEBACK = 5;
  localparam int RESET_RING_NODE = 6;
  localparam int CORE_UNITS      = 7;

  logic                  core_port_reset;
  logic [CORE_UNITS-1:0] core_reset;
  logic                  ring_port_reset;
  logic                  ring_reset;

  bsd_reset_sync #(
    .UNITS (CORE_UNITS)
  ) u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .port_reset (core_port_reset),
    .core_reset (core_reset)
  );

  bsd_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .test_mode  (test_mode),
    .port_reset (ring_port_reset),
    .core_reset (ring_reset)
  );

  // =====================================================================
  // Ingress
  // =====================================================================

  logic         row_request;
  logic         row_valid;
  logic [344:0] row_data;
  logic         row_available;
  logic         queue_empty;
  logic         queue_full;

  bsd_ingress u_ingress (
    .clk           (clk),
    .core_reset    (core_reset[RESET_INGRESS]),
    .port_reset    (core_port_reset),
    .scan_en       (scan_en),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .row_request   (row_request),
    .row_valid     (row_valid),
    .row_data      (row_data),
    .row_available (row_available),
    .queue_empty   (queue_empty),
    .queue_full    (queue_full)
  );

  // =====================================================================
  // Sequencer
  // =====================================================================

  logic        scores_load;
  logic        list_load;
  logic        root_load;
  logic        expander_start;
  logic        expander_done;
  logic        fill_start;
  logic        startup_done;
  logic        merge_idle;
  logic        sorter_busy;
  logic        sorter_clear;
  logic        traceback_ready;
  logic        traceback_idle;
  logic        row_write;
  logic        chunk_first;
  logic        chunk_last;
  logic [6:0]  chunk_depth;
  logic [23:0] chunk_user;
  logic [6:0]  depth_register;
  logic        core_ready;
  logic        core_idle;

  bsd_sequencer u_sequencer (
    .clk             (clk),
    .core_reset      (core_reset[RESET_SEQUENCER]),
    .scan_en         (scan_en),
    .row_available   (row_available),
    .queue_empty     (queue_empty),
    .row_request     (row_request),
    .row_valid       (row_valid),
    .row_last        (row_data[344]),
    .row_user        (row_data[343:320]),
    .scores_load     (scores_load),
    .list_load       (list_load),
    .root_load       (root_load),
    .start           (expander_start),
    .expander_done   (expander_done),
    .fill_start      (fill_start),
    .startup_done    (startup_done),
    .merge_idle      (merge_idle),
    .sorter_busy     (sorter_busy),
    .sorter_clear    (sorter_clear),
    .traceback_ready (traceback_ready),
    .traceback_idle  (traceback_idle),
    .row_write       (row_write),
    .chunk_first     (chunk_first),
    .chunk_last      (chunk_last),
    .depth           (chunk_depth),
    .chunk_user      (chunk_user),
    .depth_register  (depth_register),
    .core_ready      (core_ready),
    .core_idle       (core_idle)
  );

  // =====================================================================
  // Expander
  // =====================================================================

  logic [W-1:0]         list_valid;
  logic [W-1:0][15:0]   list_score;
  logic [W-1:0][23:0]   list_hash;
  logic [W-1:0][2:0]    list_state;
  logic [W-1:0][RB-1:0] list_parent;
  logic [W-1:0][2:0]    list_move;

  logic                 candidate_valid;
  logic                 candidate_ready;
  logic [4:0][15:0]     candidate_score;
  logic [4:0][23:0]     candidate_hash;
  logic [4:0][2:0]      candidate_state;
  logic [RB-1:0]        candidate_parent;

  bsd_expander #(
    .BEAM_WIDTH (BEAM_WIDTH)
  ) u_expander (
    .clk              (clk),
    .core_reset       (core_reset[RESET_EXPANDER]),
    .scan_en          (scan_en),
    .scores_load      (scores_load),
    .row_tdata        (row_data[319:0]),
    .list_load        (list_load),
    .root_load        (root_load),
    .list_valid       (list_valid),
    .list_score       (list_score),
    .list_hash        (list_hash),
    .list_state       (list_state),
    .start            (expander_start),
    .done             (expander_done),
    .candidate_valid  (candidate_valid),
    .candidate_ready  (candidate_ready),
    .candidate_score  (candidate_score),
    .candidate_hash   (candidate_hash),
    .candidate_state  (candidate_state),
    .candidate_parent (candidate_parent)
  );

  // =====================================================================
  // Merge
  // =====================================================================

  logic [3:0]           update_valid;
  logic [3:0][15:0]     update_score;
  logic [3:0][23:0]     update_hash;
  logic [3:0][2:0]      update_state;
  logic [3:0][RB-1:0]   update_parent;
  logic [3:0][2:0]      update_move;

  bsd_merge #(
    .BEAM_WIDTH (BEAM_WIDTH)
  ) u_merge (
    .clk              (clk),
    .core_reset       (core_reset[RESET_MERGE]),
    .scan_en          (scan_en),
    .candidate_valid  (candidate_valid),
    .candidate_ready  (candidate_ready),
    .candidate_score  (candidate_score),
    .candidate_hash   (candidate_hash),
    .candidate_state  (candidate_state),
    .candidate_parent (candidate_parent),
    .fill_start       (fill_start),
    .startup_done     (startup_done),
    .idle             (merge_idle),
    .update_valid     (update_valid),
    .update_score     (update_score),
    .update_hash      (update_hash),
    .update_state     (update_state),
    .update_parent    (update_parent),
    .update_move      (update_move)
  );

  // =====================================================================
  // Sorter
  // =====================================================================

  bsd_sorter #(
    .BEAM_WIDTH (BEAM_WIDTH)
  ) u_sorter (
    .clk           (clk),
    .core_reset    (core_reset[RESET_SORTER]),
    .scan_en       (scan_en),
    .update_valid  (update_valid),
    .update_score  (update_score),
    .update_hash   (update_hash),
    .update_state  (update_state),
    .update_parent (update_parent),
    .update_move   (update_move),
    .clear         (sorter_clear),
    .busy          (sorter_busy),
    .list_valid    (list_valid),
    .list_score    (list_score),
    .list_hash     (list_hash),
    .list_state    (list_state),
    .list_parent   (list_parent),
    .list_move     (list_move)
  );

  // =====================================================================
  // Traceback
  // =====================================================================

  bsd_traceback #(
    .BEAM_WIDTH (BEAM_WIDTH)
  ) u_traceback (
    .clk           (clk),
    .core_reset    (core_reset[RESET_TRACEBACK]),
    .port_reset    (core_port_reset),
    .scan_en       (scan_en),
    .row_write     (row_write),
    .row_parent    (list_parent),
    .row_move      (list_move),
    .row_valid     (list_valid),
    .chunk_first   (chunk_first),
    .chunk_last    (chunk_last),
    .depth         (chunk_depth),
    .chunk_user    (chunk_user),
    .ready         (traceback_ready),
    .idle          (traceback_idle),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast)
  );

  // =====================================================================
  // Ring node
  // =====================================================================

  bsd_ring_node #(
    .BEAM_WIDTH (BEAM_WIDTH)
  ) u_ring_node (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .ring_port_reset (ring_port_reset),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .clk             (clk),
    .core_reset      (core_reset[RESET_RING_NODE]),
    .core_ready      (core_ready),
    .core_idle       (core_idle),
    .queue_full      (queue_full),
    .timestep_done   (row_write),
    .depth           (depth_register),
    .scan_en         (scan_en)
  );

  // =====================================================================
  // Scan
  // =====================================================================

  // The chains are stitched in the layout, which drives these ports.
  assign scan_out = 8'd0;

endmodule
