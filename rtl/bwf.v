// Beam-weight and link-calibration block
module bwf #(
  parameter COLUMNS = 4
) (
  input  wire        core_clk,
  input  wire        core_rst_n,

  input  wire [63:0] s_axis_tdata,
  input  wire [7:0]  s_axis_tuser,
  input  wire        s_axis_tvalid,
  output wire        s_axis_tready,
  input  wire        dfe_sym_strobe,
  input  wire        dfe_tdd_guard,

  output wire [31:0] tx0_data,
  output wire        tx0_frame,
  output wire [31:0] tx1_data,
  output wire        tx1_frame,
  output wire        tx_fclk0,
  output wire        tx_fclk1,

  input  wire        rx_clk,
  input  wire        rx_rst_n,
  input  wire [31:0] rx_data,

  input  wire        apb_clk,
  input  wire        apb_rst_n,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [15:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,
  output wire        apb_irq,

  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [15:0] scan_in,
  output wire [15:0] scan_out
);

  // Scan chains are stitched after synthesis
  wire [15:0] unused_scan_in = scan_in;
  assign scan_out = 16'd0;

  // Reset synchronizers, one per reset and clearing domain
  wire core_reset;
  wire core_rx_reset;
  wire core_apb_reset;
  wire rx_reset;
  wire rx_core_reset;
  wire apb_reset;
  wire apb_core_reset;

  bwf_reset_sync core_reset_sync (
    .clk(core_clk), .rst_n_in(core_rst_n), .test_mode(test_mode), .reset_out(core_reset)
  );
  bwf_reset_sync core_rx_reset_sync (
    .clk(core_clk), .rst_n_in(rx_rst_n), .test_mode(test_mode), .reset_out(core_rx_reset)
  );
  bwf_reset_sync core_apb_reset_sync (
    .clk(core_clk), .rst_n_in(apb_rst_n), .test_mode(test_mode), .reset_out(core_apb_reset)
  );
  bwf_reset_sync rx_reset_sync (
    .clk(rx_clk), .rst_n_in(rx_rst_n), .test_mode(test_mode), .reset_out(rx_reset)
  );
  bwf_reset_sync rx_core_reset_sync (
    .clk(rx_clk), .rst_n_in(core_rst_n), .test_mode(test_mode), .reset_out(rx_core_reset)
  );
  bwf_reset_sync apb_reset_sync (
    .clk(apb_clk), .rst_n_in(apb_rst_n), .test_mode(test_mode), .reset_out(apb_reset)
  );
  bwf_reset_sync apb_core_reset_sync (
    .clk(apb_clk), .rst_n_in(core_rst_n), .test_mode(test_mode), .reset_out(apb_core_reset)
  );

  // Internal signals
  wire         stream_enable;
  wire         cal_enable;
  wire [7:0]   cal_mask;
  wire [13:0]  cal_lag;
  wire [4:0]   cal_norm;
  wire [3:0]   cal_mu;
  wire [16:0]  cal_floor;
  wire [7:0]   codebook_row;
  wire [8:0]   pilot_address;
  wire [31:0]  write_data;
  wire         stage_write;
  wire [3:0]   stage_index;
  wire         pilot_low_write;
  wire         pilot_high_write;
  wire         correction_write;
  wire [2:0]   correction_index;
  wire         refold_request;
  wire         row_commit;
  wire         row_fetch;
  wire         pilot_commit;
  wire         pilot_fetch;
  wire         codebook_done;
  wire         pilot_done;
  wire [23:0]  stage_read_data;
  wire [63:0]  pilot_stage;
  wire [255:0] corrections;
  wire [8:0]   cal_result;
  wire [31:0]  cal_response;
  wire         cal_busy;
  wire [2:0]   cal_next;
  wire [7:0]   calibrated;
  wire         cal_update;
  wire         cal_abort;
  wire         cal_floor_event;
  wire         cal_refold_request;
  wire         cal_hold;
  wire         pilot_on;
  wire [31:0]  pilot_lane0;
  wire [31:0]  pilot_lane1;
  wire         pilot_frame;

  wire         refold_busy;
  wire         refold_queued;
  wire         refold_done;
  wire         swap_pending;
  wire         fold_read;
  wire [7:0]   fold_read_row;
  wire [383:0] fold_row_data;
  wire         fold_write;
  wire [7:0]   fold_row;
  wire [383:0] fold_data;

  wire [31:0]  rx_word;
  wire         rx_valid;
  wire         rx_error;
  wire         rx_running;

  wire [3:0]   slot;
  wire         strobe;
  wire         guard;
  wire         underflow;
  wire         sample_valid;
  wire [63:0]  sample_data;
  wire [7:0]   sample_beam;
  wire [383:0] weights;
  wire         live_bank;
  wire         live_valid;
  wire         swap_done;
  wire [31:0]  lane0_word;
  wire         lane0_clip;
  wire         lane1_clip;
  wire [1:0]   saturations;
  wire [31:0]  lane1_word;
  wire         datapath_busy;
  wire         select_frame_start;

  // Layer stream
  bwf_stream_in #(
    .COLUMNS(COLUMNS)
  ) stream_in (
    .clk(core_clk),
    .reset(core_reset),
    .stream_enable(stream_enable),
    .cal_hold(cal_hold),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .dfe_sym_strobe(dfe_sym_strobe),
    .dfe_tdd_guard(dfe_tdd_guard),
    .slot(slot),
    .strobe(strobe),
    .guard(guard),
    .underflow(underflow),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .sample_beam(sample_beam)
  );

  // Weights and multiplier matrix
  bwf_weights weights_unit (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .stream_enable(stream_enable),
    .sample_valid(sample_valid),
    .sample_beam(sample_beam),
    .strobe(strobe),
    .swap_pending(swap_pending),
    .fold_write(fold_write),
    .fold_row(fold_row),
    .fold_data(fold_data),
    .weights(weights),
    .live_bank(live_bank),
    .live_valid(live_valid),
    .swap_done(swap_done)
  );

  bwf_matrix #(
    .COLUMNS(COLUMNS)
  ) matrix (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .stream_enable(stream_enable),
    .busy(datapath_busy),
    .slot(slot),
    .sample_data(sample_data),
    .weights(weights),
    .lane0_word(lane0_word),
    .lane1_word(lane1_word),
    .lane0_clip(lane0_clip),
    .lane1_clip(lane1_clip)
  );

  // Output select and TX lanes
  bwf_tx #(
    .COLUMNS(COLUMNS)
  ) tx (
    .clk(core_clk),
    .reset(core_reset),
    .slot(slot),
    .sample_valid(sample_valid),
    .lane0_word(lane0_word),
    .lane1_word(lane1_word),
    .lane0_clip(lane0_clip),
    .lane1_clip(lane1_clip),
    .pilot_on(pilot_on),
    .pilot_lane0(pilot_lane0),
    .pilot_lane1(pilot_lane1),
    .pilot_frame(pilot_frame),
    .tx0_data(tx0_data),
    .tx0_frame(tx0_frame),
    .tx1_data(tx1_data),
    .tx1_frame(tx1_frame),
    .tx_fclk0(tx_fclk0),
    .tx_fclk1(tx_fclk1),
    .datapath_busy(datapath_busy),
    .select_frame_start(select_frame_start),
    .saturations(saturations)
  );

  // Codebook and refold
  bwf_codebook codebook (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .slot(slot),
    .stage_write(stage_write),
    .stage_index(stage_index),
    .write_data(write_data[23:0]),
    .stage_read_data(stage_read_data),
    .codebook_row(codebook_row),
    .row_commit(row_commit),
    .row_fetch(row_fetch),
    .command_done(codebook_done),
    .fold_read(fold_read),
    .fold_read_row(fold_read_row),
    .fold_row_data(fold_row_data)
  );

  bwf_fold fold (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .slot(slot),
    .refold_request(refold_request),
    .cal_refold_request(cal_refold_request),
    .corrections(corrections),
    .refold_busy(refold_busy),
    .refold_queued(refold_queued),
    .refold_done(refold_done),
    .swap_pending(swap_pending),
    .swap_done(swap_done),
    .fold_read(fold_read),
    .fold_read_row(fold_read_row),
    .fold_row_data(fold_row_data),
    .fold_write(fold_write),
    .fold_row(fold_row),
    .fold_data(fold_data)
  );

  // Loopback receive
  bwf_rx rx (
    .rx_clk(rx_clk),
    .rx_reset(rx_reset),
    .rx_core_reset(rx_core_reset),
    .rx_data(rx_data),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .core_rx_reset(core_rx_reset),
    .rx_word(rx_word),
    .rx_valid(rx_valid),
    .rx_error(rx_error),
    .rx_running(rx_running)
  );

  // Calibration
  bwf_cal cal (
    .clk(core_clk),
    .reset(core_reset),
    .rx_reset(core_rx_reset),
    .test_enable(scan_en),
    .cal_enable(cal_enable),
    .cal_mask(cal_mask),
    .cal_lag(cal_lag),
    .cal_norm(cal_norm),
    .cal_mu(cal_mu),
    .cal_floor(cal_floor),
    .write_data(write_data),
    .pilot_low_write(pilot_low_write),
    .pilot_high_write(pilot_high_write),
    .pilot_address(pilot_address),
    .pilot_commit(pilot_commit),
    .pilot_fetch(pilot_fetch),
    .command_done(pilot_done),
    .pilot_stage(pilot_stage),
    .correction_write(correction_write),
    .correction_index(correction_index),
    .corrections(corrections),
    .guard(guard),
    .datapath_busy(datapath_busy),
    .select_frame_start(select_frame_start),
    .cal_hold(cal_hold),
    .pilot_on(pilot_on),
    .pilot_lane0(pilot_lane0),
    .pilot_lane1(pilot_lane1),
    .pilot_frame(pilot_frame),
    .rx_word(rx_word),
    .rx_valid(rx_valid),
    .rx_error(rx_error),
    .cal_busy(cal_busy),
    .cal_next(cal_next),
    .calibrated(calibrated),
    .cal_result(cal_result),
    .cal_response(cal_response),
    .cal_update(cal_update),
    .cal_abort(cal_abort),
    .cal_floor_event(cal_floor_event),
    .cal_refold_request(cal_refold_request)
  );

  // APB slave and registers
  bwf_apb #(
    .COLUMNS(COLUMNS)
  ) apb (
    .apb_clk(apb_clk),
    .apb_reset(apb_reset),
    .apb_core_reset(apb_core_reset),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .core_apb_reset(core_apb_reset),
    .test_enable(scan_en),
    .stream_enable(stream_enable),
    .cal_enable(cal_enable),
    .cal_mask(cal_mask),
    .cal_lag(cal_lag),
    .cal_norm(cal_norm),
    .cal_mu(cal_mu),
    .cal_floor(cal_floor),
    .codebook_row(codebook_row),
    .pilot_address(pilot_address),
    .write_data(write_data),
    .stage_write(stage_write),
    .stage_index(stage_index),
    .pilot_low_write(pilot_low_write),
    .pilot_high_write(pilot_high_write),
    .correction_write(correction_write),
    .correction_index(correction_index),
    .refold_request(refold_request),
    .row_commit(row_commit),
    .row_fetch(row_fetch),
    .pilot_commit(pilot_commit),
    .pilot_fetch(pilot_fetch),
    .command_done(codebook_done | pilot_done),
    .stage_read_data(stage_read_data),
    .pilot_stage(pilot_stage),
    .corrections(corrections),
    .cal_result(cal_result),
    .cal_response(cal_response),
    .live_bank(live_bank),
    .live_valid(live_valid),
    .refold_busy(refold_busy),
    .swap_pending(swap_pending),
    .refold_queued(refold_queued),
    .cal_busy(cal_busy),
    .rx_running(rx_running),
    .cal_next(cal_next),
    .calibrated(calibrated),
    .refold_done(refold_done),
    .swap_done(swap_done),
    .cal_update(cal_update),
    .cal_abort(cal_abort),
    .cal_floor_event(cal_floor_event),
    .underflow(underflow),
    .rx_error(rx_error),
    .saturations(saturations)
  );

endmodule
