// Downstream multi-channel reconciliation block of the 50G-EPON ONU.
module grayling_mcrs
  import mcrs_pkg::*;
#(
  parameter int CONTEXTS = 63
) (
  // CHANNEL 0
  input  logic         rx0_clk,
  input  logic         rx0_rst_n,
  input  logic [63:0]  rx0_data,
  input  logic [7:0]   rx0_ctrl,
  input  logic         rx0_uncorr,

  // CHANNEL 1
  input  logic         rx1_clk,
  input  logic         rx1_rst_n,
  input  logic [63:0]  rx1_data,
  input  logic [7:0]   rx1_ctrl,
  input  logic         rx1_uncorr,

  // OUTPUT STREAM
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_start,
  output logic         out_end,
  output logic [4:0]   out_bytes,
  output logic         out_error,
  output logic [15:0]  out_llid,

  // CONFIGURATION
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  input  logic [31:0]  cfg_in_data,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,
  output logic [31:0]  cfg_out_data,

  // TEST
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // CLOCK ROOTS
  logic clk;
  logic rx0_root_clk;
  logic rx1_root_clk;

  clock_mux u_core_clk_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .select_scan    (scan_mode),
    .clk_out        (clk)
  );

  clock_mux u_rx0_clk_mux (
    .functional_clk (rx0_clk),
    .scan_clk       (scan_clk),
    .select_scan    (scan_mode),
    .clk_out        (rx0_root_clk)
  );

  clock_mux u_rx1_clk_mux (
    .functional_clk (rx1_clk),
    .scan_clk       (scan_clk),
    .select_scan    (scan_mode),
    .clk_out        (rx1_root_clk)
  );

  // RESET SYNCHRONIZERS
  logic rst_n;
  logic rx0_sync_rst_n;
  logic rx1_sync_rst_n;

  reset_sync u_core_rst_sync (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  reset_sync u_rx0_rst_sync (
    .clk       (rx0_root_clk),
    .rst_in_n  (rx0_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rx0_sync_rst_n)
  );

  reset_sync u_rx1_rst_sync (
    .clk       (rx1_root_clk),
    .rst_in_n  (rx1_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rx1_sync_rst_n)
  );

  // Chains are stitched in the layout, so the RTL only reserves the ports.
  assign scan_out = '0;

  // ELASTIC BUFFERS
  logic [1:0] eb_running;
  logic [1:0] eb_slipped;
  logic [1:0] quantum_valid;
  quantum_t       quantum [2];

  elastic_buffer u_eb0 (
    .rx_clk        (rx0_root_clk),
    .rx_rst_n      (rx0_sync_rst_n),
    .core_clk      (clk),
    .core_rst_n    (rst_n),
    .rx_data       (rx0_data),
    .rx_ctrl       (rx0_ctrl),
    .rx_uncorr     (rx0_uncorr),
    .quantum_valid (quantum_valid[0]),
    .quantum       (quantum[0]),
    .running       (eb_running[0]),
    .slipped       (eb_slipped[0])
  );

  elastic_buffer u_eb1 (
    .rx_clk        (rx1_root_clk),
    .rx_rst_n      (rx1_sync_rst_n),
    .core_clk      (clk),
    .core_rst_n    (rst_n),
    .rx_data       (rx1_data),
    .rx_ctrl       (rx1_ctrl),
    .rx_uncorr     (rx1_uncorr),
    .quantum_valid (quantum_valid[1]),
    .quantum       (quantum[1]),
    .running       (eb_running[1]),
    .slipped       (eb_slipped[1])
  );

  // CONFIGURATION VIEWS
  logic [10:0]         max_frame;
  logic [15:0]         max_envelope;
  logic [14:0]         epam_period;
  logic config_pending;
  logic [15:0]         config_sequence;
  logic [CONTEXTS-1:0] context_enable_request;
  logic [1:0]          channel_enable_request;
  logic [2:0]          config_applied;
  logic [CONTEXTS-1:0] context_enable_applied;
  logic [1:0]          channel_enable_applied;

  // PARSERS
  logic [1:0] parser_locked;
  logic [15:0] parser_sequence [2];
  logic [1:0] joined;
  logic [1:0] header_error;
  logic [1:0] epam_error;
  logic [1:0] uncorr_quantum;
  logic [1:0] duplicate_match;
  logic [15:0] lookup_llid [2];
  logic [CONTEXTS-1:0] lookup_hit [2];
  logic [1:0] entry_valid;
  logic [63:0] entry_data [2];
  entry_tag_t entry_tag [2];
  logic [1:0] progress_update;
  logic [1:0] progress_epoch;
  logic [15:0] progress_position [2];

  envelope_parser #(
    .CONTEXTS (CONTEXTS)
  ) u_parser0 (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .running                (eb_running[0]),
    .quantum_valid          (quantum_valid[0]),
    .quantum                (quantum[0]),
    .max_envelope           (max_envelope),
    .epam_period            (epam_period),
    .config_pending         (config_pending),
    .config_sequence        (config_sequence),
    .context_enable_request (context_enable_request),
    .channel_enable_request (channel_enable_request[0]),
    .joined                 (joined[0]),
    .config_applied         (config_applied[0]),
    .lookup_llid            (lookup_llid[0]),
    .lookup_hit             (lookup_hit[0]),
    .entry_valid            (entry_valid[0]),
    .entry_data             (entry_data[0]),
    .entry_tag              (entry_tag[0]),
    .progress_update        (progress_update[0]),
    .progress_epoch         (progress_epoch[0]),
    .progress_position      (progress_position[0]),
    .locked                 (parser_locked[0]),
    .last_sequence          (parser_sequence[0]),
    .header_error           (header_error[0]),
    .epam_error             (epam_error[0]),
    .uncorr_quantum         (uncorr_quantum[0]),
    .duplicate_match        (duplicate_match[0])
  );

  envelope_parser #(
    .CONTEXTS (CONTEXTS)
  ) u_parser1 (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .running                (eb_running[1]),
    .quantum_valid          (quantum_valid[1]),
    .quantum                (quantum[1]),
    .max_envelope           (max_envelope),
    .epam_period            (epam_period),
    .config_pending         (config_pending),
    .config_sequence        (config_sequence),
    .context_enable_request (context_enable_request),
    .channel_enable_request (channel_enable_request[1]),
    .joined                 (joined[1]),
    .config_applied         (config_applied[1]),
    .lookup_llid            (lookup_llid[1]),
    .lookup_hit             (lookup_hit[1]),
    .entry_valid            (entry_valid[1]),
    .entry_data             (entry_data[1]),
    .entry_tag              (entry_tag[1]),
    .progress_update        (progress_update[1]),
    .progress_epoch         (progress_epoch[1]),
    .progress_position      (progress_position[1]),
    .locked                 (parser_locked[1]),
    .last_sequence          (parser_sequence[1]),
    .header_error           (header_error[1]),
    .epam_error             (epam_error[1]),
    .uncorr_quantum         (uncorr_quantum[1]),
    .duplicate_match        (duplicate_match[1])
  );

  // DESKEW BUFFERS
  logic [1:0] deskew_flush;
  logic [1:0] deskew_overflow;
  logic [8:0] deskew_occupancy [2];
  logic [1:0] head_valid;
  logic [1:0] head_pop;
  logic [63:0] head_data [2];
  logic [7:0] head_ctrl [2];
  logic [1:0] head_uncorr;
  logic [CONTEXTS-1:0] head_context [2];
  logic [CONTEXT_BITS-1:0] head_context_index [2];
  logic [1:0] head_kind [2];
  logic [1:0] head_epoch;
  logic [15:0] head_position [2];
  logic [1:0] ready_epoch;
  logic [15:0] ready_position [2];
  logic [1:0] epam_written;

  assign epam_written[0] = entry_valid[0] && entry_tag[0].kind == KIND_EPAM;
  assign epam_written[1] = entry_valid[1] && entry_tag[1].kind == KIND_EPAM;

  deskew_buffer #(
    .CONTEXTS (CONTEXTS)
  ) u_deskew0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_mode          (scan_mode),
    .flush              (deskew_flush[0]),
    .write_valid        (entry_valid[0]),
    .write_data         (entry_data[0]),
    .write_tag          (entry_tag[0]),
    .progress_update    (progress_update[0]),
    .progress_epoch     (progress_epoch[0]),
    .progress_position  (progress_position[0]),
    .head_valid         (head_valid[0]),
    .head_data          (head_data[0]),
    .head_ctrl          (head_ctrl[0]),
    .head_uncorr        (head_uncorr[0]),
    .head_context       (head_context[0]),
    .head_context_index (head_context_index[0]),
    .head_kind          (head_kind[0]),
    .head_epoch         (head_epoch[0]),
    .head_position      (head_position[0]),
    .head_pop           (head_pop[0]),
    .ready_epoch        (ready_epoch[0]),
    .ready_position     (ready_position[0]),
    .occupancy          (deskew_occupancy[0]),
    .overflow           (deskew_overflow[0])
  );

  deskew_buffer #(
    .CONTEXTS (CONTEXTS)
  ) u_deskew1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_mode          (scan_mode),
    .flush              (deskew_flush[1]),
    .write_valid        (entry_valid[1]),
    .write_data         (entry_data[1]),
    .write_tag          (entry_tag[1]),
    .progress_update    (progress_update[1]),
    .progress_epoch     (progress_epoch[1]),
    .progress_position  (progress_position[1]),
    .head_valid         (head_valid[1]),
    .head_data          (head_data[1]),
    .head_ctrl          (head_ctrl[1]),
    .head_uncorr        (head_uncorr[1]),
    .head_context       (head_context[1]),
    .head_context_index (head_context_index[1]),
    .head_kind          (head_kind[1]),
    .head_epoch         (head_epoch[1]),
    .head_position      (head_position[1]),
    .head_pop           (head_pop[1]),
    .ready_epoch        (ready_epoch[1]),
    .ready_position     (ready_position[1]),
    .occupancy          (deskew_occupancy[1]),
    .overflow           (deskew_overflow[1])
  );

  // CONTEXT FILE
  logic [CONTEXTS-1:0]     context_read_select;
  context_state_t          context_read_state;
  logic context_write;
  logic [CONTEXTS-1:0]     context_write_select;
  context_state_t          context_write_state;
  logic [CONTEXT_BITS-1:0] output_tag_index;
  logic [15:0]             output_tag_llid;
  logic register_tag_write;
  logic [CONTEXT_BITS-1:0] register_tag_index;
  logic [15:0]             register_tag_data;
  logic [CONTEXT_BITS-1:0] register_tag_read_index;
  logic [15:0]             register_tag_read_data;

  context_file #(
    .CONTEXTS (CONTEXTS)
  ) u_context_file (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .match0_llid        (lookup_llid[0]),
    .match0_hit         (lookup_hit[0]),
    .match1_llid        (lookup_llid[1]),
    .match1_hit         (lookup_hit[1]),
    .read_select        (context_read_select),
    .read_state         (context_read_state),
    .write_enable       (context_write),
    .write_select       (context_write_select),
    .write_state        (context_write_state),
    .tag_read_index     (output_tag_index),
    .tag_read_llid      (output_tag_llid),
    .register_write     (register_tag_write),
    .register_index     (register_tag_index),
    .register_data      (register_tag_data),
    .register_read_index (register_tag_read_index),
    .register_read_data (register_tag_read_data)
  );

  // MERGER
  logic alloc_valid;
  logic [BLOCK_BITS-1:0]   alloc_block;
  logic alloc_take;
  logic link_write;
  logic [BLOCK_BITS-1:0]   link_from;
  logic [BLOCK_BITS-1:0]   link_to;
  logic reclaim_push;
  logic [BLOCK_BITS-1:0]   reclaim_first;
  logic [BLOCK_BITS-1:0]   reclaim_last;
  logic reclaim_full;
  logic [1:0]              store_write_valid;
  logic [2:0]              store_write_bank [2];
  logic [BLOCK_BITS-1:0]   store_write_address [2];
  logic [127:0]            store_write_data [2];
  logic descriptor_push;
  descriptor_t             descriptor_push_data;
  logic descriptor_full;
  logic [CONTEXTS-1:0]     in_frame;
  logic loss_open;
  logic drop_loss;
  logic drop_block;
  logic drop_queue;
  logic drop_other;

  merger #(
    .CONTEXTS (CONTEXTS)
  ) u_merger (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .max_frame              (max_frame),
    .config_pending         (config_pending),
    .config_sequence        (config_sequence),
    .context_enable_request (context_enable_request),
    .channel_enable_request (channel_enable_request),
    .config_applied         (config_applied[2]),
    .context_enable_applied (context_enable_applied),
    .channel_enable_applied (channel_enable_applied),
    .parser_locked          (parser_locked),
    .head_valid             (head_valid),
    .head_data              (head_data),
    .head_ctrl              (head_ctrl),
    .head_uncorr            (head_uncorr),
    .head_context           (head_context),
    .head_context_index     (head_context_index),
    .head_kind              (head_kind),
    .head_epoch             (head_epoch),
    .head_position          (head_position),
    .head_pop               (head_pop),
    .ready_epoch            (ready_epoch),
    .ready_position         (ready_position),
    .progress_update        (progress_update),
    .epam_written           (epam_written),
    .deskew_overflow        (deskew_overflow),
    .deskew_flush           (deskew_flush),
    .joined                 (joined),
    .loss_open              (loss_open),
    .context_read_select    (context_read_select),
    .context_read_state     (context_read_state),
    .context_write          (context_write),
    .context_write_select   (context_write_select),
    .context_write_state    (context_write_state),
    .alloc_valid            (alloc_valid),
    .alloc_block            (alloc_block),
    .alloc_take             (alloc_take),
    .link_write             (link_write),
    .link_from              (link_from),
    .link_to                (link_to),
    .reclaim_push           (reclaim_push),
    .reclaim_first          (reclaim_first),
    .reclaim_last           (reclaim_last),
    .reclaim_full           (reclaim_full),
    .store_write_valid      (store_write_valid),
    .store_write_bank       (store_write_bank),
    .store_write_address    (store_write_address),
    .store_write_data       (store_write_data),
    .descriptor_push        (descriptor_push),
    .descriptor_push_data   (descriptor_push_data),
    .descriptor_full        (descriptor_full),
    .in_frame               (in_frame),
    .drop_loss              (drop_loss),
    .drop_block             (drop_block),
    .drop_queue             (drop_queue),
    .drop_other             (drop_other)
  );

  // BLOCK MANAGER
  logic [BLOCK_BITS-1:0] link_read_block;
  logic [BLOCK_BITS-1:0] link_read_next;
  logic release_valid;
  logic [BLOCK_BITS-1:0] release_block;
  logic [8:0]            free_count;

  block_manager #(
    .CONTEXTS (CONTEXTS)
  ) u_block_manager (
    .clk             (clk),
    .rst_n           (rst_n),
    .alloc_valid     (alloc_valid),
    .alloc_block     (alloc_block),
    .alloc_take      (alloc_take),
    .link_write      (link_write),
    .link_from       (link_from),
    .link_to         (link_to),
    .link_read_block (link_read_block),
    .link_read_next  (link_read_next),
    .release_valid   (release_valid),
    .release_block   (release_block),
    .reclaim_push    (reclaim_push),
    .reclaim_first   (reclaim_first),
    .reclaim_last    (reclaim_last),
    .reclaim_full    (reclaim_full),
    .free_count      (free_count)
  );

  // REASSEMBLY STORE
  logic store_read_valid;
  logic [2:0]            store_read_bank;
  logic [BLOCK_BITS-1:0] store_read_address;
  logic store_read_grant;
  logic store_read_data_valid;
  logic [127:0]          store_read_data;

  reassembly_store u_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .write_valid     (store_write_valid),
    .write_bank      (store_write_bank),
    .write_address   (store_write_address),
    .write_data      (store_write_data),
    .read_valid      (store_read_valid),
    .read_bank       (store_read_bank),
    .read_address    (store_read_address),
    .read_grant      (store_read_grant),
    .read_data_valid (store_read_data_valid),
    .read_data       (store_read_data)
  );

  // DESCRIPTOR QUEUE
  logic descriptor_head_valid;
  descriptor_t descriptor_head;
  logic descriptor_pop;

  descriptor_queue u_descriptors (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .push            (descriptor_push),
    .push_descriptor (descriptor_push_data),
    .full            (descriptor_full),
    .head_valid      (descriptor_head_valid),
    .head_descriptor (descriptor_head),
    .pop             (descriptor_pop)
  );

  // OUTPUT ENGINE
  logic frame_done;
  logic [CONTEXT_BITS-1:0] frame_done_context;
  logic frame_done_error;

  output_engine u_output (
    .clk                (clk),
    .rst_n              (rst_n),
    .descriptor_valid   (descriptor_head_valid),
    .descriptor         (descriptor_head),
    .descriptor_pop     (descriptor_pop),
    .read_valid         (store_read_valid),
    .read_bank          (store_read_bank),
    .read_address       (store_read_address),
    .read_grant         (store_read_grant),
    .read_data_valid    (store_read_data_valid),
    .read_data          (store_read_data),
    .link_read_block    (link_read_block),
    .link_read_next     (link_read_next),
    .release_valid      (release_valid),
    .release_block      (release_block),
    .tag_index          (output_tag_index),
    .tag_llid           (output_tag_llid),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_data           (out_data),
    .out_start          (out_start),
    .out_end            (out_end),
    .out_bytes          (out_bytes),
    .out_error          (out_error),
    .out_llid           (out_llid),
    .frame_done         (frame_done),
    .frame_done_context (frame_done_context),
    .frame_done_error   (frame_done_error)
  );

  // REGISTER BLOCK
  register_block #(
    .CONTEXTS (CONTEXTS)
  ) u_registers (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .cfg_in_valid            (cfg_in_valid),
    .cfg_in_ready            (cfg_in_ready),
    .cfg_in_data             (cfg_in_data),
    .cfg_out_valid           (cfg_out_valid),
    .cfg_out_ready           (cfg_out_ready),
    .cfg_out_data            (cfg_out_data),
    .max_frame               (max_frame),
    .max_envelope            (max_envelope),
    .epam_period             (epam_period),
    .config_pending          (config_pending),
    .config_sequence         (config_sequence),
    .context_enable_request  (context_enable_request),
    .channel_enable_request  (channel_enable_request),
    .config_applied          (config_applied),
    .context_enable_applied  (context_enable_applied),
    .channel_enable_applied  (channel_enable_applied),
    .parser_locked           (parser_locked),
    .parser0_sequence        (parser_sequence[0]),
    .parser1_sequence        (parser_sequence[1]),
    .joined                  (joined),
    .loss_open               (loss_open),
    .eb_running              (eb_running),
    .eb_slipped              (eb_slipped),
    .free_count              (free_count),
    .deskew0_occupancy       (deskew_occupancy[0]),
    .deskew1_occupancy       (deskew_occupancy[1]),
    .tag_write               (register_tag_write),
    .tag_index               (register_tag_index),
    .tag_data                (register_tag_data),
    .tag_read_index          (register_tag_read_index),
    .tag_read_data           (register_tag_read_data),
    .in_frame                (in_frame),
    .descriptor_push         (descriptor_push),
    .descriptor_push_context (descriptor_push_data.context_index),
    .frame_done              (frame_done),
    .frame_done_context      (frame_done_context),
    .frame_done_error        (frame_done_error),
    .header_error            (header_error),
    .epam_error              (epam_error),
    .uncorr_quantum          (uncorr_quantum),
    .duplicate_match         (duplicate_match),
    .drop_loss               (drop_loss),
    .drop_block              (drop_block),
    .drop_queue              (drop_queue),
    .drop_other              (drop_other)
  );

endmodule
