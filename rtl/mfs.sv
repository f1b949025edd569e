// ============================================================================
// mfs.sv : mirrored-memory patrol scrubber and failover block
// ============================================================================

module mfs
  import mfs_pkg::*;
(
  // clocks, resets and test
  input  logic                   clk_mc,
  input  logic                   clk_ref,
  input  logic                   rst_mc_n,
  input  logic                   rst_ref_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // upstream request
  input  logic                   up_req_valid,
  output logic                   up_req_ready,
  input  logic [2:0]             up_req_op,
  input  logic [30:0]            up_req_addr,
  input  logic [ID_BITS-1:0]     up_req_id,
  input  logic [63:0]            up_req_data,

  // upstream write data
  input  logic                   up_wdat_valid,
  output logic                   up_wdat_ready,
  input  logic                   up_wdat_last,
  input  logic [BEAT_BITS-1:0]   up_wdat_data,

  // upstream response
  output logic                   up_rsp_valid,
  input  logic                   up_rsp_ready,
  output logic                   up_rsp_last,
  output logic [BEAT_BITS-1:0]   up_rsp_data,
  output logic [ID_BITS-1:0]     up_rsp_id,
  output logic [1:0]             up_rsp_status,
  output logic                   up_irq,

  // primary channel
  output logic                   pri_cmd_valid,
  input  logic                   pri_cmd_ready,
  output logic                   pri_cmd_write,
  output logic [LINE_BITS-1:0]   pri_cmd_addr,
  output logic [TAG_BITS-1:0]    pri_cmd_tag,
  output logic                   pri_wdat_valid,
  input  logic                   pri_wdat_ready,
  output logic                   pri_wdat_last,
  output logic [CODE_BITS-1:0]   pri_wdat_data,
  input  logic                   pri_ret_valid,
  output logic                   pri_ret_ready,
  input  logic                   pri_ret_last,
  input  logic [CODE_BITS-1:0]   pri_ret_data,
  input  logic [TAG_BITS-1:0]    pri_ret_tag,

  // mirror channel
  output logic                   mir_cmd_valid,
  input  logic                   mir_cmd_ready,
  output logic                   mir_cmd_write,
  output logic [LINE_BITS-1:0]   mir_cmd_addr,
  output logic [TAG_BITS-1:0]    mir_cmd_tag,
  output logic                   mir_wdat_valid,
  input  logic                   mir_wdat_ready,
  output logic                   mir_wdat_last,
  output logic [CODE_BITS-1:0]   mir_wdat_data,
  input  logic                   mir_ret_valid,
  output logic                   mir_ret_ready,
  input  logic                   mir_ret_last,
  input  logic [CODE_BITS-1:0]   mir_ret_data,
  input  logic [TAG_BITS-1:0]    mir_ret_tag
);


  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_mc_sync_n;
  logic rst_ref_sync_n;
  logic rst_ready;
  logic rst_logic;

  mfs_reset_sync u_reset_sync_mc (
    .clk       (clk_mc),
    .rst_in_n  (rst_mc_n),
    .rst_out_n (rst_mc_sync_n)
  );

  mfs_reset_sync u_reset_sync_ref (
    .clk       (clk_ref),
    .rst_in_n  (rst_ref_n),
    .rst_out_n (rst_ref_sync_n)
  );

  // Step 1 resets the ready outputs, step 2 the logic behind them
  always_ff @(posedge clk_mc) begin
    rst_ready <= !rst_mc_sync_n;
    rst_logic <= rst_ready;
  end

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Scan insertion stitches the chains and drives scan_out
  /* verilator lint_off UNUSEDSIGNAL */
  logic                   unused_scan_en;
  logic [SCAN_CHAINS-1:0] unused_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_scan_en = scan_en;
  assign unused_scan_in = scan_in;
  assign scan_out       = '0;

  // ==========================================================================
  // Signals between units
  // ==========================================================================

  // configuration
  range_t [RANGES-1:0]     ranges;
  logic                    patrol_enable;
  logic                    resilver_enable;
  logic                    resilver_target;
  logic [1:0]              offline;
  logic [15:0]             patrol_interval;
  logic [15:0]             resilver_interval;
  logic [GRANULE_BITS-1:0] map_addr_granule;
  logic [1:0]              map_addr_map;
  logic                    patrol_ptr_write;
  logic                    resilver_ptr_write;
  logic [LINE_BITS-1:0]    ptr_write_value;
  logic                    bg_flush;
  logic [63:0]             cfg_rdata;
  logic                    cfg_rerror;

  // intake and decode
  logic                     intake_valid;
  logic [2:0]               intake_op;
  logic [30:0]              intake_addr;
  logic [CFG_DATA_BITS-1:0] intake_data;
  logic                     steer_ready;
  logic                     dec_valid;
  kind_t                    dec_kind;
  logic [LINE_BITS-1:0]     dec_line;
  logic                     dec_mirrored;
  logic                     dec_channel;
  logic [ID_BITS-1:0]       dec_id;
  logic                     wq_line_valid;
  logic [BEAT_BITS-1:0]     wq_data;
  logic                     wq_pop;
  logic                     evt_decode;
  logic [1:0]               offline_early;

  // steering
  logic                    map_ready;
  logic                    clear_active;
  logic [7:0]              clear_row;
  logic                    st_valid;
  logic                    st_write;
  logic [LINE_BITS-1:0]    st_line;
  logic [5:0]              st_tag;
  logic [1:0]              st_target;
  logic                    st_ready;
  logic                    stream_busy;
  logic                    alloc_valid;
  logic [5:0]              alloc_tag;
  logic [LINE_BITS-1:0]    alloc_line;
  logic [ID_BITS-1:0]      alloc_id;
  logic                    alloc_copy;
  logic                    alloc_other_failed;
  logic                    alloc_mirrored;
  logic [DEMAND_TAGS-1:0]  tag_release;
  logic                    imm_valid;
  logic [ID_BITS-1:0]      imm_id;
  logic [1:0]              imm_status;
  logic [63:0]             imm_data;
  logic                    imm_two_beats;
  logic                    imm_ready;
  logic                    mm_valid;
  logic                    mm_clear;
  logic                    mm_copy;
  logic [GRANULE_BITS-1:0] mm_granule;
  logic                    mm_ready;
  logic                    mm_rsp_valid;
  logic [1:0]              mm_rsp_failed;
  logic                    pm_valid;
  logic                    pm_write;
  logic [GRANULE_BITS-1:0] pm_granule;
  logic                    pm_bit;
  logic                    pm_rbit;

  // global order
  logic                    enc_valid;
  logic [BEAT_BITS-1:0]    enc_beat;
  logic                    enc_poison;
  logic [CODE_BITS-1:0]    enc_code;
  logic [LINE_BITS-1:0]    match_line;
  logic                    wr_match_valid;
  logic                    line_hold;
  logic                    rd_issue_valid;
  logic [5:0]              rd_issue_tag;
  logic                    ri_valid;
  logic                    ri_channel;
  logic [LINE_BITS-1:0]    ri_line;
  logic [5:0]              ri_tag;
  logic                    ri_ready;
  logic                    rp_valid;
  logic [LINE_BITS-1:0]    rp_line;
  logic [1:0]              rp_target;
  logic                    rp_poison;
  logic                    rp_ready;
  logic [BEAT_BITS-1:0]    rp_beat;
  logic                    bg_valid;
  logic                    bg_pair;
  logic                    bg_channel;
  logic [LINE_BITS-1:0]    bg_line;
  logic [TAG_BITS-1:0]     bg_tag;
  logic                    bg_ready;
  logic                    bg_dropped;
  logic                    evt_repair;

  // checked returns
  logic [TAG_BITS-1:0]     pri_beat_tag;
  logic                    pri_beat_last;
  logic [BEAT_BITS-1:0]    pri_beat_data;
  logic [1:0]              pri_beat_check;
  logic                    pri_demand_valid;
  logic                    pri_demand_ready;
  logic                    pri_background_valid;
  logic                    pri_background_ready;
  logic [TAG_BITS-1:0]     mir_beat_tag;
  logic                    mir_beat_last;
  logic [BEAT_BITS-1:0]    mir_beat_data;
  logic [1:0]              mir_beat_check;
  logic                    mir_demand_valid;
  logic                    mir_demand_ready;
  logic                    mir_background_valid;
  logic                    mir_background_ready;

  // retry and responses
  logic                    fail_set_valid;
  logic                    fail_set_copy;
  logic [GRANULE_BITS-1:0] fail_set_granule;
  logic                    ctrl_online;
  logic                    st_mirrored;
  logic [LINE_BITS-1:0]    st_next_line;
  logic                    st_head_load;
  logic                    mk_valid;
  logic                    mk_copy;
  logic [GRANULE_BITS-1:0] mk_granule;
  logic                    mk_ready;
  logic                    mk_urgent;
  logic                    mark_busy;
  logic [1:0]              decision_valid;
  logic [1:0]              decision_respond;
  logic [1:0][1:0]         decision_status;
  logic [1:0][ID_BITS-1:0] decision_id;
  logic                    poison_valid;
  logic                    poison_ready;
  logic [ID_BITS-1:0]      poison_id;
  logic                    patrol_request_valid;
  logic [LINE_BITS-1:0]    patrol_request_line;
  logic                    count_corrected;
  logic                    count_uncorrectable;
  logic                    count_retry;
  logic                    evt_poisoned;

  // repair queue
  logic                    reserve_ready;
  logic [ENTRY_BITS-1:0]   reserve_entry;
  logic                    reserve_valid;
  logic [LINE_BITS-1:0]    reserve_line;
  logic                    reserve_resilver;
  logic                    complete_valid;
  logic [ENTRY_BITS-1:0]   complete_entry;
  logic [1:0]              complete_target;
  logic                    complete_poison;
  logic [REPAIR_DEPTH-1:0] entry_killed;
  logic                    resilver_busy;
  logic                    row_write;
  logic [ENTRY_BITS-1:0]   row_write_entry;
  logic                    row_write_beat;
  logic [BEAT_BITS-1:0]    row_write_data;
  logic                    row_read;
  logic [ENTRY_BITS-1:0]   row_read_entry;
  logic                    row_read_beat;
  logic                    row_read_free;
  logic [BEAT_BITS-1:0]    row_read_data;
  logic                    return_waiting;
  logic                    evt_stale;

  // patrol and pacing
  logic                    tick_toggle;
  logic                    tick_toggle_mc;
  logic [LINE_BITS-1:0]    patrol_ptr;
  logic [LINE_BITS-1:0]    resilver_ptr;
  logic                    patrol_active;
  logic                    resilver_active;
  logic                    resilver_done;
  logic                    evt_patrol;
  logic                    evt_mismatch;
  logic                    evt_resilvered;
  logic                    evt_dropped;

  // ==========================================================================
  // Request intake and configuration
  // ==========================================================================

  mfs_req u_req (
    .clk           (clk_mc),
    .rst_ready     (rst_ready),
    .rst_logic     (rst_logic),
    .test_mode     (test_mode),
    .up_req_valid  (up_req_valid),
    .up_req_ready  (up_req_ready),
    .up_req_op     (up_req_op),
    .up_req_addr   (up_req_addr),
    .up_req_id     (up_req_id),
    .up_req_data   (up_req_data),
    .up_wdat_valid (up_wdat_valid),
    .up_wdat_ready (up_wdat_ready),
    .up_wdat_last  (up_wdat_last),
    .up_wdat_data  (up_wdat_data),
    .ranges        (ranges),
    .map_ready     (map_ready),
    .intake_valid  (intake_valid),
    .intake_op     (intake_op),
    .intake_addr   (intake_addr),
    .intake_data   (intake_data),
    .steer_ready   (steer_ready),
    .dec_valid     (dec_valid),
    .dec_kind      (dec_kind),
    .dec_line      (dec_line),
    .dec_mirrored  (dec_mirrored),
    .dec_channel   (dec_channel),
    .dec_id        (dec_id),
    .wq_line_valid (wq_line_valid),
    .wq_data       (wq_data),
    .wq_pop        (wq_pop),
    .offline_early (offline_early),
    .evt_decode    (evt_decode)
  );

  mfs_cfg u_cfg (
    .clk                 (clk_mc),
    .rst_logic           (rst_logic),
    .test_mode           (test_mode),
    .intake_valid        (intake_valid),
    .intake_op           (intake_op),
    .intake_addr         (intake_addr),
    .intake_data         (intake_data),
    .steer_ready         (steer_ready),
    .offline_early       (offline_early),
    .cfg_rdata           (cfg_rdata),
    .cfg_rerror          (cfg_rerror),
    .ranges              (ranges),
    .patrol_enable       (patrol_enable),
    .resilver_enable     (resilver_enable),
    .resilver_target     (resilver_target),
    .offline             (offline),
    .patrol_interval     (patrol_interval),
    .resilver_interval   (resilver_interval),
    .map_addr_granule    (map_addr_granule),
    .map_addr_map        (map_addr_map),
    .patrol_ptr_write    (patrol_ptr_write),
    .resilver_ptr_write  (resilver_ptr_write),
    .ptr_write_value     (ptr_write_value),
    .bg_flush            (bg_flush),
    .fail_set_valid      (fail_set_valid),
    .fail_set_copy       (fail_set_copy),
    .fail_set_granule    (fail_set_granule),
    .ctrl_online         (ctrl_online),
    .patrol_ptr          (patrol_ptr),
    .resilver_ptr        (resilver_ptr),
    .patrol_active       (patrol_active),
    .resilver_active     (resilver_active),
    .resilver_done       (resilver_done),
    .map_ready           (map_ready),
    .count_corrected     (count_corrected),
    .count_uncorrectable (count_uncorrectable),
    .count_retry         (count_retry),
    .count_poisoned      (evt_poisoned),
    .count_decode        (evt_decode),
    .count_patrol        (evt_patrol),
    .count_mismatch      (evt_mismatch),
    .count_repair        (evt_repair),
    .count_stale         (evt_stale),
    .evt_resilvered      (evt_resilvered),
    .evt_dropped         (evt_dropped),
    .up_irq              (up_irq)
  );

  // ==========================================================================
  // Steering and global order
  // ==========================================================================

  mfs_steer u_steer (
    .clk                (clk_mc),
    .rst_logic          (rst_logic),
    .test_mode          (test_mode),
    .intake_valid       (intake_valid),
    .intake_op          (intake_op),
    .intake_addr        (intake_addr),
    .intake_bit         (intake_data[0]),
    .steer_ready        (steer_ready),
    .dec_valid          (dec_valid),
    .dec_kind           (dec_kind),
    .dec_line           (dec_line),
    .dec_mirrored       (dec_mirrored),
    .dec_channel        (dec_channel),
    .dec_id             (dec_id),
    .offline            (offline),
    .map_addr_granule   (map_addr_granule),
    .map_addr_map       (map_addr_map),
    .cfg_rdata          (cfg_rdata),
    .cfg_rerror         (cfg_rerror),
    .ctrl_online        (ctrl_online),
    .map_ready          (map_ready),
    .clear_active       (clear_active),
    .clear_row          (clear_row),
    .st_valid           (st_valid),
    .st_write           (st_write),
    .st_line            (st_line),
    .st_tag             (st_tag),
    .st_target          (st_target),
    .st_mirrored        (st_mirrored),
    .st_ready           (st_ready),
    .stream_busy        (stream_busy),
    .st_next_line       (st_next_line),
    .st_head_load       (st_head_load),
    .alloc_valid        (alloc_valid),
    .alloc_tag          (alloc_tag),
    .alloc_line         (alloc_line),
    .alloc_id           (alloc_id),
    .alloc_copy         (alloc_copy),
    .alloc_other_failed (alloc_other_failed),
    .alloc_mirrored     (alloc_mirrored),
    .tag_release        (tag_release),
    .imm_valid          (imm_valid),
    .imm_id             (imm_id),
    .imm_status         (imm_status),
    .imm_data           (imm_data),
    .imm_two_beats      (imm_two_beats),
    .imm_ready          (imm_ready),
    .mm_valid           (mm_valid),
    .mm_clear           (mm_clear),
    .mm_copy            (mm_copy),
    .mm_granule         (mm_granule),
    .mm_ready           (mm_ready),
    .mm_rsp_valid       (mm_rsp_valid),
    .mm_rsp_failed      (mm_rsp_failed),
    .mk_valid           (mk_valid),
    .mk_copy            (mk_copy),
    .mk_granule         (mk_granule),
    .mk_ready           (mk_ready),
    .mk_urgent          (mk_urgent),
    .mark_busy          (mark_busy),
    .pm_valid           (pm_valid),
    .pm_write           (pm_write),
    .pm_granule         (pm_granule),
    .pm_bit             (pm_bit),
    .pm_rbit            (pm_rbit)
  );

  mfs_order u_order (
    .clk            (clk_mc),
    .rst_logic      (rst_logic),
    .test_mode      (test_mode),
    .offline        (offline),
    .ranges         (ranges),
    .bg_flush       (bg_flush),
    .st_valid       (st_valid),
    .st_write       (st_write),
    .st_line        (st_line),
    .st_tag         (st_tag),
    .st_target      (st_target),
    .st_mirrored    (st_mirrored),
    .st_ready       (st_ready),
    .stream_busy    (stream_busy),
    .wq_line_valid  (wq_line_valid),
    .wq_data        (wq_data),
    .wq_pop         (wq_pop),
    .enc_valid      (enc_valid),
    .enc_beat       (enc_beat),
    .enc_poison     (enc_poison),
    .enc_code       (enc_code),
    .match_line     (match_line),
    .wr_match_valid (wr_match_valid),
    .line_hold      (line_hold),
    .mk_valid       (mk_valid),
    .mk_copy        (mk_copy),
    .mk_granule     (mk_granule),
    .mk_ready       (mk_ready),
    .mk_urgent      (mk_urgent),
    .mark_busy      (mark_busy),
    .rd_issue_valid (rd_issue_valid),
    .rd_issue_tag   (rd_issue_tag),
    .ri_valid       (ri_valid),
    .ri_channel     (ri_channel),
    .ri_line        (ri_line),
    .ri_tag         (ri_tag),
    .ri_ready       (ri_ready),
    .rp_valid       (rp_valid),
    .rp_line        (rp_line),
    .rp_target      (rp_target),
    .rp_poison      (rp_poison),
    .rp_ready       (rp_ready),
    .rp_beat        (rp_beat),
    .bg_valid       (bg_valid),
    .bg_pair        (bg_pair),
    .bg_channel     (bg_channel),
    .bg_line        (bg_line),
    .bg_tag         (bg_tag),
    .bg_ready       (bg_ready),
    .bg_dropped     (bg_dropped),
    .evt_repair     (evt_repair),
    .pri_cmd_valid  (pri_cmd_valid),
    .pri_cmd_ready  (pri_cmd_ready),
    .pri_cmd_write  (pri_cmd_write),
    .pri_cmd_addr   (pri_cmd_addr),
    .pri_cmd_tag    (pri_cmd_tag),
    .pri_wdat_valid (pri_wdat_valid),
    .pri_wdat_ready (pri_wdat_ready),
    .pri_wdat_last  (pri_wdat_last),
    .pri_wdat_data  (pri_wdat_data),
    .mir_cmd_valid  (mir_cmd_valid),
    .mir_cmd_ready  (mir_cmd_ready),
    .mir_cmd_write  (mir_cmd_write),
    .mir_cmd_addr   (mir_cmd_addr),
    .mir_cmd_tag    (mir_cmd_tag),
    .mir_wdat_valid (mir_wdat_valid),
    .mir_wdat_ready (mir_wdat_ready),
    .mir_wdat_last  (mir_wdat_last),
    .mir_wdat_data  (mir_wdat_data)
  );

  mfs_wenc u_wenc (
    .clk        (clk_mc),
    .rst_logic  (rst_logic),
    .test_mode  (test_mode),
    .beat_valid (enc_valid),
    .beat_in    (enc_beat),
    .poison     (enc_poison),
    .code_out   (enc_code)
  );

  // ==========================================================================
  // Return check and correction
  // ==========================================================================

  mfs_rdec u_rdec_pri (
    .clk              (clk_mc),
    .rst_ready        (rst_ready),
    .rst_logic        (rst_logic),
    .test_mode        (test_mode),
    .offline          (offline[0]),
    .ret_valid        (pri_ret_valid),
    .ret_ready        (pri_ret_ready),
    .ret_last         (pri_ret_last),
    .ret_data         (pri_ret_data),
    .ret_tag          (pri_ret_tag),
    .beat_tag         (pri_beat_tag),
    .beat_last        (pri_beat_last),
    .beat_data        (pri_beat_data),
    .beat_check       (pri_beat_check),
    .demand_valid     (pri_demand_valid),
    .demand_ready     (pri_demand_ready),
    .background_valid (pri_background_valid),
    .background_ready (pri_background_ready)
  );

  mfs_rdec u_rdec_mir (
    .clk              (clk_mc),
    .rst_ready        (rst_ready),
    .rst_logic        (rst_logic),
    .test_mode        (test_mode),
    .offline          (offline[1]),
    .ret_valid        (mir_ret_valid),
    .ret_ready        (mir_ret_ready),
    .ret_last         (mir_ret_last),
    .ret_data         (mir_ret_data),
    .ret_tag          (mir_ret_tag),
    .beat_tag         (mir_beat_tag),
    .beat_last        (mir_beat_last),
    .beat_data        (mir_beat_data),
    .beat_check       (mir_beat_check),
    .demand_valid     (mir_demand_valid),
    .demand_ready     (mir_demand_ready),
    .background_valid (mir_background_valid),
    .background_ready (mir_background_ready)
  );

  // ==========================================================================
  // Retry and responses
  // ==========================================================================

  mfs_retry u_retry (
    .clk                 (clk_mc),
    .rst_logic           (rst_logic),
    .test_mode           (test_mode),
    .offline             (offline),
    .fail_set_valid      (fail_set_valid),
    .fail_set_copy       (fail_set_copy),
    .fail_set_granule    (fail_set_granule),
    .alloc_valid         (alloc_valid),
    .alloc_tag           (alloc_tag),
    .alloc_line          (alloc_line),
    .alloc_id            (alloc_id),
    .alloc_copy          (alloc_copy),
    .alloc_other_failed  (alloc_other_failed),
    .alloc_mirrored      (alloc_mirrored),
    .tag_release         (tag_release),
    .rd_issue_valid      (rd_issue_valid),
    .rd_issue_tag        (rd_issue_tag),
    .ri_valid            (ri_valid),
    .ri_channel          (ri_channel),
    .ri_line             (ri_line),
    .ri_tag              (ri_tag),
    .ri_ready            (ri_ready),
    .match_line          (match_line),
    .match_next_line     (st_next_line),
    .match_head_load     (st_head_load),
    .line_hold           (line_hold),
    .rb_valid            ({mir_demand_valid, pri_demand_valid}),
    .rb_ready            ({mir_demand_ready, pri_demand_ready}),
    .rb_last             ({mir_beat_last, pri_beat_last}),
    .rb_tag              ({mir_beat_tag[5:0], pri_beat_tag[5:0]}),
    .rb_check            ({mir_beat_check, pri_beat_check}),
    .decision_valid      (decision_valid),
    .decision_respond    (decision_respond),
    .decision_status     (decision_status),
    .decision_id         (decision_id),
    .poison_valid        (poison_valid),
    .poison_ready        (poison_ready),
    .poison_id           (poison_id),
    .patrol_request_valid (patrol_request_valid),
    .patrol_request_line  (patrol_request_line),
    .count_corrected      (count_corrected),
    .count_uncorrectable  (count_uncorrectable),
    .count_retry          (count_retry)
  );

  mfs_rsp u_rsp (
    .clk              (clk_mc),
    .rst_logic        (rst_logic),
    .test_mode        (test_mode),
    .up_rsp_valid     (up_rsp_valid),
    .up_rsp_ready     (up_rsp_ready),
    .up_rsp_last      (up_rsp_last),
    .up_rsp_data      (up_rsp_data),
    .up_rsp_id        (up_rsp_id),
    .up_rsp_status    (up_rsp_status),
    .pri_beat_valid   (pri_demand_valid),
    .pri_beat_ready   (pri_demand_ready),
    .pri_beat_last    (pri_beat_last),
    .pri_beat_data    (pri_beat_data),
    .mir_beat_valid   (mir_demand_valid),
    .mir_beat_ready   (mir_demand_ready),
    .mir_beat_last    (mir_beat_last),
    .mir_beat_data    (mir_beat_data),
    .decision_valid   (decision_valid),
    .decision_respond (decision_respond),
    .decision_status  (decision_status),
    .decision_id      (decision_id),
    .imm_valid        (imm_valid),
    .imm_ready        (imm_ready),
    .imm_id           (imm_id),
    .imm_status       (imm_status),
    .imm_data         (imm_data),
    .imm_two_beats    (imm_two_beats),
    .poison_valid     (poison_valid),
    .poison_ready     (poison_ready),
    .poison_id        (poison_id),
    .evt_poisoned     (evt_poisoned)
  );

  // ==========================================================================
  // Repair queue
  // ==========================================================================

  mfs_repq u_repq (
    .clk              (clk_mc),
    .rst_logic        (rst_logic),
    .test_mode        (test_mode),
    .bg_flush         (bg_flush),
    .match_line       (match_line),
    .match_next_line  (st_next_line),
    .match_head_load  (st_head_load),
    .wr_match_valid   (wr_match_valid),
    .reserve_ready    (reserve_ready),
    .reserve_entry    (reserve_entry),
    .reserve_valid    (reserve_valid),
    .reserve_line     (reserve_line),
    .reserve_resilver (reserve_resilver),
    .complete_valid   (complete_valid),
    .complete_entry   (complete_entry),
    .complete_target  (complete_target),
    .complete_poison  (complete_poison),
    .entry_killed     (entry_killed),
    .resilver_busy    (resilver_busy),
    .row_write        (row_write),
    .row_write_entry  (row_write_entry),
    .row_write_beat   (row_write_beat),
    .row_write_data   (row_write_data),
    .row_read         (row_read),
    .row_read_entry   (row_read_entry),
    .row_read_beat    (row_read_beat),
    .row_read_free    (row_read_free),
    .row_read_data    (row_read_data),
    .return_waiting   (return_waiting),
    .rp_valid         (rp_valid),
    .rp_line          (rp_line),
    .rp_target        (rp_target),
    .rp_poison        (rp_poison),
    .rp_ready         (rp_ready),
    .rp_beat          (rp_beat),
    .evt_stale        (evt_stale)
  );

  // ==========================================================================
  // Pacing
  // ==========================================================================

  mfs_pace u_pace (
    .clk_ref        (clk_ref),
    .rst_ref_sync_n (rst_ref_sync_n),
    .tick_toggle    (tick_toggle)
  );

  mfs_sync u_pace_sync (
    .clk      (clk_mc),
    .data_in  (tick_toggle),
    .data_out (tick_toggle_mc)
  );


  // ==========================================================================
  // Patrol and resilver
  // ==========================================================================

  mfs_patrol u_patrol (
    .clk                  (clk_mc),
    .rst_logic            (rst_logic),
    .test_mode            (test_mode),
    .pace_toggle          (tick_toggle_mc),
    .ranges               (ranges),
    .patrol_enable        (patrol_enable),
    .resilver_enable      (resilver_enable),
    .resilver_target      (resilver_target),
    .offline              (offline),
    .patrol_interval      (patrol_interval),
    .resilver_interval    (resilver_interval),
    .patrol_ptr_write     (patrol_ptr_write),
    .resilver_ptr_write   (resilver_ptr_write),
    .ptr_write_value      (ptr_write_value),
    .bg_flush             (bg_flush),
    .patrol_ptr           (patrol_ptr),
    .resilver_ptr         (resilver_ptr),
    .patrol_active        (patrol_active),
    .resilver_active      (resilver_active),
    .resilver_done        (resilver_done),
    .patrol_request_valid (patrol_request_valid),
    .patrol_request_line  (patrol_request_line),
    .mm_valid             (mm_valid),
    .mm_clear             (mm_clear),
    .mm_copy              (mm_copy),
    .mm_granule           (mm_granule),
    .mm_ready             (mm_ready),
    .mm_rsp_valid         (mm_rsp_valid),
    .mm_rsp_failed        (mm_rsp_failed),
    .pm_valid             (pm_valid),
    .pm_write             (pm_write),
    .pm_granule           (pm_granule),
    .pm_bit               (pm_bit),
    .pm_rbit              (pm_rbit),
    .clear_active         (clear_active),
    .clear_row            (clear_row),
    .bg_valid             (bg_valid),
    .bg_pair              (bg_pair),
    .bg_channel           (bg_channel),
    .bg_line              (bg_line),
    .bg_tag               (bg_tag),
    .bg_ready             (bg_ready),
    .bg_dropped           (bg_dropped),
    .ret_valid            ({mir_background_valid, pri_background_valid}),
    .ret_ready            ({mir_background_ready, pri_background_ready}),
    .ret_tag              ({mir_beat_tag, pri_beat_tag}),
    .ret_last             ({mir_beat_last, pri_beat_last}),
    .ret_data             ({mir_beat_data, pri_beat_data}),
    .ret_check            ({mir_beat_check, pri_beat_check}),
    .reserve_ready        (reserve_ready),
    .reserve_entry        (reserve_entry),
    .reserve_valid        (reserve_valid),
    .reserve_line         (reserve_line),
    .reserve_resilver     (reserve_resilver),
    .complete_valid       (complete_valid),
    .complete_entry       (complete_entry),
    .complete_target      (complete_target),
    .complete_poison      (complete_poison),
    .entry_killed         (entry_killed),
    .resilver_busy        (resilver_busy),
    .row_write            (row_write),
    .row_write_entry      (row_write_entry),
    .row_write_beat       (row_write_beat),
    .row_write_data       (row_write_data),
    .row_read             (row_read),
    .row_read_entry       (row_read_entry),
    .row_read_beat        (row_read_beat),
    .row_read_free        (row_read_free),
    .row_read_data        (row_read_data),
    .return_waiting       (return_waiting),
    .evt_patrol           (evt_patrol),
    .evt_mismatch         (evt_mismatch),
    .evt_resilvered       (evt_resilvered),
    .evt_dropped          (evt_dropped)
  );

endmodule
