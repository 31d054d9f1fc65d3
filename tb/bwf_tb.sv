// Kalymnos-BWF testbench
`timescale 1ns/1ps

module bwf_tb;

  // Ports of the block
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = 64'd0;
  logic [7:0]  s_axis_tuser = 8'd0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic        dfe_sym_strobe = 1'b0;
  logic        dfe_tdd_guard = 1'b0;
  wire  [31:0] tx0_data;
  wire         tx0_frame;
  wire  [31:0] tx1_data;
  wire         tx1_frame;
  wire         tx_fclk0;
  wire         tx_fclk1;
  logic        rx_clk = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic [31:0] rx_data = 32'd0;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = 16'd0;
  logic [31:0] apb_pwdata = 32'd0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = 16'd0;
  wire  [15:0] scan_out;

  bwf dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .dfe_sym_strobe (dfe_sym_strobe),
    .dfe_tdd_guard  (dfe_tdd_guard),
    .tx0_data       (tx0_data),
    .tx0_frame      (tx0_frame),
    .tx1_data       (tx1_data),
    .tx1_frame      (tx1_frame),
    .tx_fclk0       (tx_fclk0),
    .tx_fclk1       (tx_fclk1),
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .rx_data        (rx_data),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Register addresses
  // Minimum reset low times in ns
  localparam real CORE_RESET_NS = 40.0;
  localparam real APB_RESET_NS = 40.0;
  localparam real RX_RESET_NS = 20.0;

  localparam logic [31:0] ID_VALUE = 32'h4257_0104;

  localparam logic [15:0] A_ID = 16'h000;
  localparam logic [15:0] A_CTRL = 16'h004;
  localparam logic [15:0] A_STATUS = 16'h008;
  localparam logic [15:0] A_IRQ_STATUS = 16'h00C;
  localparam logic [15:0] A_IRQ_ENABLE = 16'h010;
  localparam logic [15:0] A_COMMAND = 16'h014;
  localparam logic [15:0] A_ROW = 16'h018;
  localparam logic [15:0] A_PILOT_ADDR = 16'h01C;
  localparam logic [15:0] A_PILOT_LO = 16'h020;
  localparam logic [15:0] A_PILOT_HI = 16'h024;
  localparam logic [15:0] A_STAGE = 16'h040;
  localparam logic [15:0] A_CAL_MASK = 16'h080;
  localparam logic [15:0] A_CAL_LAG = 16'h084;
  localparam logic [15:0] A_CAL_NORM = 16'h088;
  localparam logic [15:0] A_CAL_MU = 16'h08C;
  localparam logic [15:0] A_CAL_FLOOR = 16'h090;
  localparam logic [15:0] A_CAL_RESULT = 16'h094;
  localparam logic [15:0] A_CAL_RESPONSE = 16'h098;
  localparam logic [15:0] A_CAL_ABORTS = 16'h09C;
  localparam logic [15:0] A_UNDERFLOWS = 16'h0A0;
  localparam logic [15:0] A_RX_ERRORS = 16'h0A4;
  localparam logic [15:0] A_SATURATIONS = 16'h0A8;
  localparam logic [15:0] A_CORR = 16'h0C0;

  localparam int CMD_REFOLD = 1;
  localparam int CMD_ROW_COMMIT = 2;
  localparam int CMD_ROW_FETCH = 3;
  localparam int CMD_PILOT_COMMIT = 4;
  localparam int CMD_PILOT_FETCH = 5;

  localparam int IRQ_REFOLD_DONE = 0;
  localparam int IRQ_SWAP_DONE = 1;
  localparam int IRQ_CAL_UPDATE = 2;
  localparam int IRQ_CAL_ABORT = 3;
  localparam int IRQ_CAL_FLOOR = 4;
  localparam int IRQ_UNDERFLOW = 5;
  localparam int IRQ_RX_FIFO_ERROR = 6;
  localparam int IRQ_SATURATION = 7;

  localparam logic [31:0] ONE = 32'h4000_0000;
  localparam longint UNIT = 16384;

  // Bench settings
  localparam int NORM = 18;
  localparam int MU = 3;
  localparam int FLOOR = 16;
  localparam int MAX_UPDATE_CYCLES = 400;
  localparam int REFOLD_START_SLACK = 48;

  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 0.941;
  longint period_ps = 941;
  longint core_high_ps = 470;
  longint core_low_ps = 471;
  longint rx_phase_ps = 157;
  longint rx_shift_ps = 0;
  bit     rx_clock_hold = 1'b0;
  longint apb_offset_ps = 2300;
  real    watchdog_us = 200.0;

  // Fail and report
  int errors = 0;
  bit keep_going = 1'b0;
  bit debug = 1'b0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s (test %s, cycle %0d, time %0t)", message, test_name, cycle, $time);
    errors++;
    if (!keep_going || errors >= 20) begin
      $error("%s", message);
      $finish;
    end
  endtask

  // Sweeps count their failing cases through miss and fail once at their end
  bit tally = 1'b0;
  int tally_misses = 0;

  task automatic miss(input string message);
    if (!tally) begin
      fail(message);
    end else begin
      $display("bench: miss: %s (cycle %0d, time %0t)", message, cycle, $time);
      tally_misses++;
    end
  endtask

  function automatic string hex32(input logic [31:0] value);

    return $sformatf("%08x", value);
  endfunction

  // Clocks
  task automatic core_clock_loop();
    forever begin
      #(real'(core_low_ps) * 0.001);
      core_clk = 1'b1;
      #(real'(core_high_ps) * 0.001);
      core_clk = 1'b0;
    end
  endtask

  task automatic rx_clock_loop();
    #(real'(rx_phase_ps) * 0.001);
    forever begin
      while (rx_clock_hold) #(real'(period_ps) * 0.001);
      rx_clk = 1'b1;
      #(real'(core_high_ps) * 0.001);
      rx_clk = 1'b0;
      #(real'(core_low_ps + rx_shift_ps) * 0.001);
      rx_shift_ps = 0;
    end
  endtask

  task automatic apb_clock_loop();
    #(real'(apb_offset_ps) * 0.001);
    forever begin
      apb_clk = 1'b1;
      #5;
      apb_clk = 1'b0;
      #5;
    end
  endtask

  // Arithmetic of the specification
  function automatic longint sat(input longint value, input int bits);

    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint sx(input longint value, input int bits);

    longint field;
    field = value & ((longint'(1) <<< bits) - 1);
    if (field >= (longint'(1) <<< (bits - 1))) field = field - (longint'(1) <<< bits);
    return field;
  endfunction

  function automatic longint hi_part(input logic [63:0] value, input int bits);

    return sx(longint'(value >> bits), bits);
  endfunction

  function automatic longint lo_part(input logic [63:0] value, input int bits);

    return sx(longint'(value), bits);
  endfunction

  function automatic logic [31:0] pack16(input longint i, input longint q);

    return {i[15:0], q[15:0]};
  endfunction

  function automatic logic [31:0] matrix_word(input logic [31:0] x0, input logic [31:0] x1,
                                              input logic [23:0] w0, input logic [23:0] w1);

    longint x0i, x0q, x1i, x1q, w0i, w0q, w1i, w1q, yi, yq;
    x0i = hi_part(x0, 16);
    x0q = lo_part(x0, 16);
    x1i = hi_part(x1, 16);
    x1q = lo_part(x1, 16);
    w0i = hi_part(w0, 12);
    w0q = lo_part(w0, 12);
    w1i = hi_part(w1, 12);
    w1q = lo_part(w1, 12);
    yi = x0i * w0i - x0q * w0q + x1i * w1i - x1q * w1q;
    yq = x0i * w0q + x0q * w0i + x1i * w1q + x1q * w1i;
    return pack16(sat((yi + 1024) >>> 11, 16), sat((yq + 1024) >>> 11, 16));
  endfunction

  // Clip flags of a matrix result, I in bit 1 and Q in bit 0
  function automatic logic [1:0] matrix_clip(input logic [31:0] x0, input logic [31:0] x1,
                                             input logic [23:0] w0, input logic [23:0] w1);

    longint yi, yq;
    yi = hi_part(x0, 16) * hi_part(w0, 12) - lo_part(x0, 16) * lo_part(w0, 12) + hi_part(x1, 16) * hi_part(w1, 12)
         - lo_part(x1, 16) * lo_part(w1, 12);
    yq = hi_part(x0, 16) * lo_part(w0, 12) + lo_part(x0, 16) * hi_part(w0, 12) + hi_part(x1, 16) * lo_part(w1, 12)
         + lo_part(x1, 16) * hi_part(w1, 12);
    yi = (yi + 1024) >>> 11;
    yq = (yq + 1024) >>> 11;
    return {sat(yi, 16) != yi, sat(yq, 16) != yq};
  endfunction

  function automatic int weight_index(input int layer, input int subcarrier);

    return 8 * (subcarrier >> 2) + 4 * layer + (subcarrier & 3);
  endfunction

  function automatic logic [255:0] sample_words(input logic [63:0] tdata, input logic [383:0] row);

    logic [255:0] words;
    for (int k = 0; k < 8; k++)
      words[32 * k +: 32] = matrix_word(tdata[31:0], tdata[63:32], row[24 * weight_index(0, k) +: 24],
                                        row[24 * weight_index(1, k) +: 24]);
    return words;
  endfunction

  // Clipped parts of each subcarrier: I flags in 15:8, Q flags in 7:0
  function automatic logic [15:0] sample_clip_parts(input logic [63:0] tdata, input logic [383:0] row);

    logic [1:0] clip;
    logic [15:0] flags;
    for (int k = 0; k < 8; k++) begin
      clip = matrix_clip(tdata[31:0], tdata[63:32], row[24 * weight_index(0, k) +: 24], row[24 * weight_index(1, k) +: 24]);
      flags[8 + k] = clip[1];
      flags[k] = clip[0];
    end
    return flags;
  endfunction

  function automatic logic [7:0] sample_clips(input logic [63:0] tdata, input logic [383:0] row);

    logic [15:0] flags;
    flags = sample_clip_parts(tdata, row);
    return flags[15:8] | flags[7:0];
  endfunction

  function automatic logic [23:0] fold_weight(input logic [23:0] w, input logic [31:0] c);

    longint wi, wq, ci, cq, pi, pq;
    logic [23:0] result;
    wi = hi_part(w, 12);
    wq = lo_part(w, 12);
    ci = hi_part(c, 16);
    cq = lo_part(c, 16);
    pi = wi * ci - wq * cq;
    pq = wi * cq + wq * ci;
    pi = sat((pi + 8192) >>> 14, 12);
    pq = sat((pq + 8192) >>> 14, 12);
    result = {pi[11:0], pq[11:0]};
    return result;
  endfunction

  function automatic logic [383:0] fold_row(input logic [383:0] row, input logic [255:0] corrections);

    logic [383:0] folded;
    for (int n = 0; n < 16; n++)
      folded[24 * n +: 24] = fold_weight(row[24 * n +: 24], corrections[32 * (4 * (n >> 3) + (n & 3)) +: 32]);
    return folded;
  endfunction

  function automatic logic [31:0] pilot_word(input logic [15:0] p, input logic [31:0] c);

    longint pi, pq, ci, cq, yi, yq;
    pi = hi_part(p, 8);
    pq = lo_part(p, 8);
    ci = hi_part(c, 16);
    cq = lo_part(c, 16);
    yi = pi * ci - pq * cq;
    yq = pi * cq + pq * ci;
    return pack16(sat((yi + 32) >>> 6, 16), sat((yq + 32) >>> 6, 16));
  endfunction

  function automatic logic [31:0] loop_gain(input logic [31:0] w, input logic [31:0] h);

    longint wi, wq, hi, hq, yi, yq;
    wi = hi_part(w, 16);
    wq = lo_part(w, 16);
    hi = hi_part(h, 16);
    hq = lo_part(h, 16);
    yi = wi * hi - wq * hq;
    yq = wi * hq + wq * hi;
    return pack16(sat((yi + 8192) >>> 14, 16), sat((yq + 8192) >>> 14, 16));
  endfunction

  function automatic logic [31:0] response(input longint ri, input longint rq, input int norm);

    return pack16(sat(ri >>> norm, 16), sat(rq >>> norm, 16));
  endfunction

  function automatic int choose_lag(input longint ri [3], input longint rq [3]);

    int best;
    longint magnitude [3];
    for (int d = 0; d < 3; d++)
      magnitude[d] = (ri[d] < 0 ? -ri[d] : ri[d]) + (rq[d] < 0 ? -rq[d] : rq[d]);
    best = 1;
    if (magnitude[0] > magnitude[best]) best = 0;
    if (magnitude[2] > magnitude[best]) best = 2;
    return best;
  endfunction

  function automatic bit below_floor(input logic [31:0] e, input longint floor);

    longint ei, eq;
    ei = hi_part(e, 16);
    eq = lo_part(e, 16);
    return ((ei < 0 ? -ei : ei) + (eq < 0 ? -eq : eq) < floor) || (e == 32'd0);
  endfunction

  function automatic logic [31:0] divide(input logic [31:0] c, input logic [31:0] e);

    longint ci, cq, ei, eq, den, qi, qq;
    ci = hi_part(c, 16);
    cq = lo_part(c, 16);
    ei = hi_part(e, 16);
    eq = lo_part(e, 16);
    den = ei * ei + eq * eq;
    qi = ((ci * ei + cq * eq) * UNIT) / den;
    qq = ((cq * ei - ci * eq) * UNIT) / den;
    return pack16(sat(qi, 16), sat(qq, 16));
  endfunction

  function automatic logic [31:0] loop_update(input logic [31:0] c, input logic [31:0] q, input int mu, input bit first);

    longint ci, cq, qi, qq;
    if (first) return q;
    ci = hi_part(c, 16);
    cq = lo_part(c, 16);
    qi = hi_part(q, 16);
    qq = lo_part(q, 16);
    return pack16(sat(ci + ((qi - ci) >>> mu), 16), sat(cq + ((qq - cq) >>> mu), 16));
  endfunction

  // Pilot and weights used by the bench
  logic [7:0]  chirp_table [65];
  logic [15:0] chirp_sample [2048];

  function automatic longint table_cos(input int phase);
    int p;
    p = phase & 255;
    if (p <= 64) return sx(chirp_table[p], 8);
    if (p <= 128) return -sx(chirp_table[128 - p], 8);
    if (p <= 192) return -sx(chirp_table[p - 128], 8);
    return sx(chirp_table[256 - p], 8);
  endfunction

  task automatic make_chirp();
    longint ci, cq;
    int phase;
    for (int n = 0; n < 2048; n++) begin
      phase = ((n * n) >> 4) & 255;
      ci = table_cos(phase);
      cq = table_cos(phase - 64);
      chirp_sample[n] = {ci[7:0], cq[7:0]};
    end
  endtask

  function automatic logic [31:0] gain_at(input int degrees, input longint magnitude);

    case (degrees)
      0: return pack16(magnitude, 0);
      90: return pack16(0, magnitude);
      180: return pack16(-magnitude, 0);
      default: return pack16(0, -magnitude);
    endcase
  endfunction

  function automatic logic [31:0] gain_product(input logic [31:0] a, input logic [31:0] b);

    longint ai, aq, bi, bq;
    ai = hi_part(a, 16);
    aq = lo_part(a, 16);
    bi = hi_part(b, 16);
    bq = lo_part(b, 16);
    return pack16((ai * bi - aq * bq) >>> 14, (ai * bq + aq * bi) >>> 14);
  endfunction

  function automatic void burst_sums(input logic [31:0] c, input logic [31:0] gain, output longint ri [3],
                                     output longint rq [3]);
    logic [31:0] frames [2048];
    logic [31:0] y;
    longint yi, yq, pi, pq;
    int n;
    for (int f = 0; f < 2048; f++) frames[f] = loop_gain(pilot_word(chirp_sample[f], c), gain);
    for (int d = 0; d < 3; d++) begin
      ri[d] = 0;
      rq[d] = 0;
      for (int m = 0; m < 8192; m++) begin
        n = (m + d - 1) >>> 2;
        y = (n >= 0 && n < 2048) ? frames[n] : 32'd0;
        yi = hi_part(y, 16);
        yq = lo_part(y, 16);
        pi = hi_part(chirp_sample[m >> 2], 8);
        pq = lo_part(chirp_sample[m >> 2], 8);
        ri[d] += yi * pi + yq * pq;
        rq[d] += yq * pi - yi * pq;
      end
    end
  endfunction

  // Check the bench arithmetic against the model's cases
  logic [143:0] case_matrix [48];
  logic [79:0]  case_fold [40];
  logic [79:0]  case_pilot [32];
  logic [159:0] case_loop [40];
  logic [287:0] case_response [32];
  logic [415:0] case_burst [12];

  task automatic check_cases();
    logic [31:0] word, q, c_new;
    logic [23:0] weight;
    longint ri [3], rq [3];
    logic [31:0] c, e;
    bit updated;
    int lag;
    $readmemh("tests/cases/chirp.hex", chirp_table);
    $readmemh("tests/cases/matrix.hex", case_matrix);
    $readmemh("tests/cases/fold.hex", case_fold);
    $readmemh("tests/cases/pilot.hex", case_pilot);
    $readmemh("tests/cases/loop.hex", case_loop);
    $readmemh("tests/cases/response.hex", case_response);
    $readmemh("tests/cases/burst.hex", case_burst);
    make_chirp();
    for (int i = 0; i < 48; i++) begin
      word = matrix_word(case_matrix[i][143:112], case_matrix[i][111:80], case_matrix[i][79:56], case_matrix[i][55:32]);
      if (word !== case_matrix[i][31:0]) fail($sformatf("matrix case %0d: bench %s, model %s", i, hex32(word), hex32(case_matrix[i][31:0])));
    end
    for (int i = 0; i < 40; i++) begin
      weight = fold_weight(case_fold[i][79:56], case_fold[i][55:24]);
      if (weight !== case_fold[i][23:0]) fail($sformatf("fold case %0d: bench %06x, model %06x", i, weight, case_fold[i][23:0]));
    end
    for (int i = 0; i < 32; i++) begin
      word = pilot_word(case_pilot[i][79:64], case_pilot[i][63:32]);
      if (word !== case_pilot[i][31:0]) fail($sformatf("pilot case %0d: bench %s, model %s", i, hex32(word), hex32(case_pilot[i][31:0])));
    end
    for (int i = 0; i < 40; i++) begin
      c = case_loop[i][159:128];
      e = case_loop[i][127:96];
      updated = !below_floor(e, longint'(case_loop[i][95:76]));
      q = updated ? divide(c, e) : 32'd0;
      c_new = updated ? loop_update(c, q, int'(case_loop[i][75:72]), case_loop[i][68]) : c;
      if (updated !== case_loop[i][64] || q !== case_loop[i][63:32] || c_new !== case_loop[i][31:0])
        fail($sformatf("loop case %0d: bench %0d %s %s, model %0d %s %s", i, updated, hex32(q), hex32(c_new),
                       case_loop[i][64], hex32(case_loop[i][63:32]), hex32(case_loop[i][31:0])));
    end
    for (int i = 0; i < 32; i++) begin
      for (int d = 0; d < 3; d++) begin
        ri[d] = sx(longint'(case_response[i][287 - 80 * d -: 40]), 40);
        rq[d] = sx(longint'(case_response[i][247 - 80 * d -: 40]), 40);
      end
      lag = choose_lag(ri, rq);
      e = response(ri[lag], rq[lag], int'(case_response[i][47:40]));
      if (lag != int'(case_response[i][39:32]) || e !== case_response[i][31:0])
        fail($sformatf("response case %0d: bench %0d %s, model %0d %s", i, lag, hex32(e), case_response[i][39:32], hex32(case_response[i][31:0])));
    end
    for (int i = 0; i < 12; i++) begin
      c = case_burst[i][415:384];
      burst_sums(c, case_burst[i][383:352], ri, rq);
      for (int d = 0; d < 3; d++)
        if (ri[d] != sx(longint'(case_burst[i][315 - 80 * d -: 40]), 40) || rq[d] != sx(longint'(case_burst[i][275 - 80 * d -: 40]), 40))
          fail($sformatf("burst case %0d: lag sum %0d differs from the model", i, d - 1));
      lag = choose_lag(ri, rq);
      e = response(ri[lag], rq[lag], int'(case_burst[i][351:344]));
      updated = !below_floor(e, longint'(case_burst[i][335:316]));
      c_new = updated ? loop_update(c, divide(c, e), int'(case_burst[i][343:340]), case_burst[i][336]) : c;
      if (lag != int'(case_burst[i][75:68]) || e !== case_burst[i][67:36] || updated !== case_burst[i][32] || c_new !== case_burst[i][31:0])
        fail($sformatf("burst case %0d: bench %0d %s %s, model %0d %s %s", i, lag, hex32(e), hex32(c_new),
                       case_burst[i][75:68], hex32(case_burst[i][67:36]), hex32(case_burst[i][31:0])));
    end
    $display("bench: arithmetic agrees with the model's cases in tests/cases");
  endtask

  // Shadow of memories and registers
  logic [383:0] codebook [256];
  bit           codebook_known [256];
  logic [63:0]  pilot_memory [512];
  bit           pilot_known [512];
  logic [31:0]  corr [8];
  bit           corr_first [8];
  logic [23:0]  stage [16];
  logic [7:0]   row_register = 8'd0;
  logic [8:0]   pilot_address = 9'd0;
  logic [63:0]  pilot_stage = 64'd0;
  bit           ctrl_stream = 1'b0;
  bit           ctrl_cal = 1'b0;
  logic [7:0]   irq_enable = 8'd0;
  logic [7:0]   cal_mask = 8'd0;
  int           cal_lag = 0;
  int           cal_norm = 0;
  int           cal_mu = 0;
  int           cal_floor = 0;
  longint       abort_count = 0;
  longint       underflow_min = 0;
  longint       underflow_max = 0;
  logic [31:0]  gain [8];
  int           loop_delay = 24;

  // Alternative states of the block, kept while an internal event time is uncertain
  localparam int NS = 6;
  bit           st_alive [NS];
  bit           st_live [NS];
  bit           st_valid [NS][2];
  bit           st_act_valid [NS];
  logic [383:0] st_act_row [NS];
  bit           st_copy_pending [NS];
  bit           st_copy_valid [NS];
  logic [383:0] st_copy_row [NS];
  int           st_refold [NS];
  longint       st_end_min [NS];
  longint       st_end_max [NS];
  bit           st_target [NS];
  bit           st_queued [NS];
  longint       st_last_swap [NS];
  longint       st_last_swap_max [NS];
  longint       st_swaps [NS];
  logic [7:0]   st_irq [NS];
  logic [383:0] st_bank [NS][2][256];
  bit           st_known [NS][2][256];
  logic [255:0] st_sample [NS][32];
  logic [7:0]   st_clip [NS][32];

  // Time and observation
  longint cycle = 0;
  localparam int HIST = 1024;
  logic [31:0] hist_lane0 [HIST];
  logic [31:0] hist_lane1 [HIST];
  longint      hist_frame [HIST];
  bit          hist_tready [HIST];
  longint      last_frame_start = -1;

  // Saturation count: clipped samples launched at each edge, and the count's bounds
  logic [1:0]  saturation_step [HIST];
  longint      saturation_min = 0;
  longint      saturation_max = 0;
  longint      saturation_seen = 0;
  bit          saturation_irq_unsure = 1'b0;

  // Expected words by launch at_edge
  longint expect_accept [64];
  int     expect_slot [64];
  logic [63:0] accept_data [32];
  logic [7:0]  accept_beam [32];
  longint      accept_edge_ring [32];
  longint      last_strobe_edge = -1;

  // Stream and frame state
  int     core_phase = 4;
  // Count the power-up reset input as fallen before edge 1
  longint core_fall_edge = 1;
  longint core_rise_edge = 0;
  longint core_applied_edge = -1;
  longint reset_live_edge = -1;
  bit     grid_known = 1'b0;
  int     grid = 0;
  bit     stream_model = 1'b0;
  bit     stream_pending = 1'b0;
  bit     stream_target = 1'b0;
  longint stream_settle = 0;
  logic [7:0] beam_pending = 8'd0;
  bit     accepted_since_strobe = 1'b0;
  longint last_accept = -1000;
  longint accepted_count = 0;
  longint first_accept_edge = 0;
  longint last_accept_edge = 0;
  int     latency_seen = -1;
  bit     guard_seen = 1'b0;
  bit     strobe_seen_1 = 1'b0;
  bit     check_tready = 1'b1;
  bit     reset_probe = 1'b0;
  longint reset_probe_edge = -1;

  // Calibration state
  int          cal_state = 0;
  int          cal_k = 0;
  int          cal_last = -1;
  longint      cal_guard_edge = 0;
  longint      cal_hold_edge = 0;
  longint      cal_t0 = 0;
  longint      cal_t0_min = 0;
  longint      cal_t0_max = 0;
  longint      cal_done_edge = 0;
  longint      cal_abort_edge = 0;
  longint      cal_resume_min = 0;
  longint      cal_resume_max = -1;
  logic [31:0] cal_c = 32'd0;
  logic [31:0] cal_pilot [2048];
  bit          cal_pilot_complete = 1'b0;
  logic [31:0] cal_e = 32'd0;
  bit          cal_update = 1'b0;
  logic [31:0] cal_c_new = 32'd0;
  int          cal_result_k = 0;
  logic [31:0] cal_result_e = 32'd0;
  bit          cal_result_update = 1'b0;
  int          bursts_done = 0;
  int          bursts_aborted = 0;
  bit          rx_fault = 1'b0;
  logic [31:0] rx_value = 32'd0;

  function automatic bit is_accept_edge(input longint at_edge);
    return grid_known && (((at_edge - grid) % 4 + 4) % 4 == 2);
  endfunction

  function automatic longint next_edge_at(input longint after, input int residue);
    longint at_edge;
    at_edge = after + 1;
    while (((at_edge % 4) + 4) % 4 != residue) at_edge++;
    return at_edge;
  endfunction

  function automatic longint next_accept_edge(input longint after);
    return next_edge_at(after, (grid + 2) % 4);
  endfunction

  function automatic logic [255:0] corr_vector();
    logic [255:0] vector;
    for (int k = 0; k < 8; k++) vector[32 * k +: 32] = corr[k];
    return vector;
  endfunction

  task automatic state_copy(input int to, input int from);
    st_alive[to] = 1'b1;
    st_live[to] = st_live[from];
    st_valid[to] = st_valid[from];
    st_act_valid[to] = st_act_valid[from];
    st_act_row[to] = st_act_row[from];
    st_copy_pending[to] = st_copy_pending[from];
    st_copy_valid[to] = st_copy_valid[from];
    st_copy_row[to] = st_copy_row[from];
    st_refold[to] = st_refold[from];
    st_end_min[to] = st_end_min[from];
    st_end_max[to] = st_end_max[from];
    st_target[to] = st_target[from];
    st_queued[to] = st_queued[from];
    st_last_swap[to] = st_last_swap[from];
    st_last_swap_max[to] = st_last_swap_max[from];
    st_swaps[to] = st_swaps[from];
    st_irq[to] = st_irq[from];
    st_bank[to] = st_bank[from];
    st_known[to] = st_known[from];
    st_sample[to] = st_sample[from];
    st_clip[to] = st_clip[from];
  endtask

  function automatic int state_free();
    for (int s = 0; s < NS; s++) if (!st_alive[s]) return s;
    return -1;
  endfunction

  function automatic int state_first();
    for (int s = 0; s < NS; s++) if (st_alive[s]) return s;
    return -1;
  endfunction

  function automatic int states_alive();
    int count;
    count = 0;
    for (int s = 0; s < NS; s++) if (st_alive[s]) count++;
    return count;
  endfunction

  function automatic bit states_same(input int a, input int b);
    if (st_live[a] != st_live[b] || st_valid[a] != st_valid[b] || st_act_valid[a] != st_act_valid[b]) return 0;
    if (st_act_valid[a] && st_act_row[a] != st_act_row[b]) return 0;
    if (st_copy_pending[a] != st_copy_pending[b]) return 0;
    if (st_copy_pending[a] && (st_copy_valid[a] != st_copy_valid[b] || st_copy_row[a] != st_copy_row[b])) return 0;
    if (st_refold[a] != st_refold[b] || st_queued[a] != st_queued[b] || st_target[a] != st_target[b]) return 0;
    for (longint at_edge = cycle - 10; at_edge <= cycle; at_edge++)
      if (at_edge >= 0 && accept_edge_ring[at_edge % 32] == at_edge && st_sample[a][at_edge % 32] != st_sample[b][at_edge % 32]) return 0;
    return 1;
  endfunction

  task automatic states_merge();
    if (states_alive() < 2) return;
    for (int a = 0; a < NS; a++)
      for (int b = a + 1; b < NS; b++)
        if (st_alive[a] && st_alive[b] && states_same(a, b)) begin
          if (st_end_min[b] < st_end_min[a]) st_end_min[a] = st_end_min[b];
          if (st_end_max[b] > st_end_max[a]) st_end_max[a] = st_end_max[b];
          if (st_last_swap[b] < st_last_swap[a]) st_last_swap[a] = st_last_swap[b];
          if (st_last_swap_max[b] > st_last_swap_max[a]) st_last_swap_max[a] = st_last_swap_max[b];
          st_irq[a] = st_irq[a] & st_irq[b];
          st_alive[b] = 1'b0;
        end
  endtask

  task automatic irq_event(input int bit_index);
    for (int s = 0; s < NS; s++) st_irq[s][bit_index] = 1'b1;
  endtask

  task automatic refold_start(input int s, input longint earliest, input longint latest);
    logic [255:0] snapshot;
    bit target;
    snapshot = corr_vector();
    target = !st_live[s];
    st_target[s] = target;
    st_valid[s][target] = 1'b0;
    for (int r = 0; r < 256; r++) begin
      st_known[s][target][r] = codebook_known[r];
      if (codebook_known[r]) st_bank[s][target][r] = fold_row(codebook[r], snapshot);
    end
    st_refold[s] = 1;
    st_end_min[s] = earliest + 4080;
    st_end_max[s] = latest + 4128;
  endtask

  task automatic refold_request(input longint earliest, input longint latest);
    for (int s = 0; s < NS; s++)
      if (st_alive[s]) begin
        if (st_refold[s] == 0) refold_start(s, earliest > st_last_swap[s] ? earliest : st_last_swap[s], latest);
        else st_queued[s] = 1'b1;
      end
  endtask

  task automatic swap(input int s, input longint at_edge, input longint earliest);
    st_live[s] = !st_live[s];
    st_valid[s][st_live[s]] = 1'b1;
    st_refold[s] = 0;
    st_last_swap[s] = at_edge;
    st_last_swap_max[s] = at_edge;
    st_swaps[s]++;
    st_irq[s][IRQ_SWAP_DONE] = 1'b1;
    st_irq[s][IRQ_REFOLD_DONE] = 1'b1;
    if (st_queued[s]) begin
      st_queued[s] = 1'b0;
      refold_start(s, earliest, at_edge + REFOLD_START_SLACK);
    end
  endtask

  task automatic set_copy(input int s);
    st_copy_pending[s] = 1'b1;
    st_copy_valid[s] = st_valid[s][st_live[s]];
    if (st_copy_valid[s]) begin
      if (!st_known[s][st_live[s]][beam_pending]) fail($sformatf("bench uses beam %0d whose codebook row it never wrote", beam_pending));
      st_copy_row[s] = st_bank[s][st_live[s]][beam_pending];
    end
  endtask

  task automatic model_core_reset();
    for (int s = 0; s < NS; s++) st_alive[s] = (s == 0);
    st_live[0] = 1'b0;
    st_valid[0][0] = 1'b0;
    st_valid[0][1] = 1'b0;
    st_act_valid[0] = 1'b0;
    st_copy_pending[0] = 1'b0;
    st_refold[0] = 0;
    st_queued[0] = 1'b0;
    st_last_swap[0] = cycle;
    st_last_swap_max[0] = cycle;
    st_irq[0] = 8'd0;
    beam_pending = 8'd0;
    accepted_since_strobe = 1'b0;
    for (int k = 0; k < 8; k++) begin
      corr[k] = ONE;
      corr_first[k] = 1'b1;
    end
    for (int n = 0; n < 16; n++) stage[n] = 24'd0;
    row_register = 8'd0;
    pilot_address = 9'd0;
    pilot_stage = 64'd0;
    ctrl_stream = 1'b0;
    ctrl_cal = 1'b0;
    irq_enable = 8'd0;
    cal_mask = 8'd0;
    cal_lag = 0;
    cal_norm = 0;
    cal_mu = 0;
    cal_floor = 0;
    abort_count = 0;
    underflow_min = 0;
    underflow_max = 0;
    stream_model = 1'b0;
    stream_pending = 1'b0;
    cal_state = 0;
    cal_last = -1;
    cal_result_k = 0;
    cal_result_e = 32'd0;
    cal_result_update = 1'b0;
    last_accept = -1000;
    for (int i = 0; i < 64; i++) expect_accept[i] = -1;
    saturation_min = 0;
    saturation_max = 0;
    saturation_irq_unsure = 1'b0;
  endtask

  // Stimulus of the core-clock inputs
  int          stream_mode = 0;
  int          gap_percent = 0;
  int          beam_low = 0;
  int          beam_high = 0;
  int          beam_change_percent = 0;
  logic [7:0]  stream_beam = 8'd0;
  logic [63:0] script_data [$];
  logic [7:0]  script_beam [$];
  longint      strobe_schedule [$];
  int          strobe_gap_min = 0;
  int          strobe_gap_max = 0;
  longint      strobe_next = -1;
  longint      guard_rise_at = -1;
  longint      guard_fall_at = -1;
  bit          guard_drive = 1'b0;
  logic [63:0] next_tdata = 64'd0;
  logic [7:0]  next_tuser = 8'd0;
  bit          next_tvalid = 1'b0;
  bit          next_strobe = 1'b0;
  bit          next_guard = 1'b0;
  event        edge_done;

  // Mostly samples that never saturate, some at full scale
  function automatic logic [63:0] random_sample();
    logic [63:0] sample;
    sample = {$urandom, $urandom};
    if (($urandom % 4) != 0)
      for (int j = 0; j < 4; j++) sample[16 * j +: 16] = {{4{sample[16 * j + 12]}}, sample[16 * j +: 12]};
    return sample;
  endfunction

  longint      beam_event_edge [$];
  logic [7:0]  beam_event_value [$];
  longint      hole_edge = -1;
  longint      stop_edge = -1;
  longint      restart_edge = -1;

  task automatic drive_next(input bit accepted);
    int choice;
    longint upcoming;
    if (s_axis_tvalid && !accepted) begin
      next_tvalid = 1'b1;
    end else begin
      next_tvalid = 1'b0;
      case (stream_mode)
        1, 3: begin
          upcoming = grid_known ? next_accept_edge(cycle) : -1;
          while (beam_event_edge.size() > 0 && beam_event_edge[0] <= upcoming) begin
            stream_beam = beam_event_value.pop_front();
            void'(beam_event_edge.pop_front());
          end
          if (upcoming == hole_edge || (stop_edge >= 0 && upcoming >= stop_edge && (restart_edge < 0 || upcoming < restart_edge))) begin
            next_tvalid = 1'b0;
          end else if (stream_mode == 1 || ($urandom % 100) >= gap_percent) begin
            next_tvalid = 1'b1;
            next_tdata = random_sample();
            if (beam_high > beam_low && ($urandom % 100) < beam_change_percent)
              stream_beam = 8'(beam_low + ($urandom % (beam_high - beam_low + 1)));
            next_tuser = stream_beam;
          end
        end
        2: begin
          if (script_data.size() > 0) begin
            next_tvalid = 1'b1;
            next_tdata = script_data.pop_front();
            next_tuser = script_beam.pop_front();
          end
        end
        default: ;
      endcase
    end

    next_strobe = 1'b0;
    while (strobe_schedule.size() > 0 && strobe_schedule[0] <= cycle) void'(strobe_schedule.pop_front());
    if (strobe_schedule.size() > 0 && strobe_schedule[0] == cycle + 1) begin
      next_strobe = 1'b1;
      void'(strobe_schedule.pop_front());
    end
    if (strobe_gap_min > 0) begin
      if (strobe_next <= cycle) strobe_next = cycle + 1 + strobe_gap_min;
      if (strobe_next == cycle + 1) begin
        if (!guard_drive) next_strobe = 1'b1;
        choice = strobe_gap_min + int'($urandom % (strobe_gap_max - strobe_gap_min + 1));
        strobe_next = cycle + 1 + choice;
      end
    end
    if (guard_rise_at == cycle + 1) guard_drive = 1'b1;
    if (guard_fall_at == cycle + 1) guard_drive = 1'b0;
    next_guard = guard_drive;
  endtask

  always @(posedge core_clk) begin
    #(real'(core_high_ps) * 0.0005);
    s_axis_tvalid = next_tvalid;
    s_axis_tdata = next_tdata;
    s_axis_tuser = next_tuser;
    dfe_sym_strobe = next_strobe;
    dfe_tdd_guard = next_guard;
  end

  // Check the forwarded clocks in the middle of each phase of core_clk
  always @(posedge core_clk) begin
    #(real'(core_high_ps) * 0.0005);
    if (core_phase != 4 && (tx_fclk0 !== 1'b1 || tx_fclk1 !== 1'b1))
      fail($sformatf("forwarded clocks %b %b while core_clk is high", tx_fclk0, tx_fclk1));
  end

  always @(negedge core_clk) begin
    #(real'(core_low_ps) * 0.0005);
    if (core_phase != 4 && (tx_fclk0 !== 1'b0 || tx_fclk1 !== 1'b0))
      fail($sformatf("forwarded clocks %b %b while core_clk is low", tx_fclk0, tx_fclk1));
  end

  // Check that each lane group switches only at a rising edge of its forwarded clock
  // A lane change can be evaluated ahead of the clock's own edge in the same time step, so a clock
  // that is high while its last recorded edge was a fall is taken as rising now.
  realtime fclk0_rise = -1.0;
  realtime fclk0_fall = -1.0;
  realtime fclk1_rise = -1.0;
  realtime fclk1_fall = -1.0;
  logic [32:0] fclk0_word;
  logic [32:0] fclk1_word;

  always @(posedge tx_fclk0) fclk0_rise = $realtime;
  always @(posedge tx_fclk1) fclk1_rise = $realtime;

  // Take each word where the DAC does, at the falling edge
  always @(negedge tx_fclk0) begin
    fclk0_fall = $realtime;
    fclk0_word = {tx0_frame, tx0_data};
  end

  always @(negedge tx_fclk1) begin
    fclk1_fall = $realtime;
    fclk1_word = {tx1_frame, tx1_data};
  end

  always @(tx0_data or tx0_frame)
    if (core_phase != 4 && !(tx_fclk0 === 1'b1 && (fclk0_rise == $realtime || fclk0_fall > fclk0_rise)))
      fail($sformatf("group 0 lanes switched off the rising edge of tx_fclk0 (clock %b, last rise at %0d ps)",
                     tx_fclk0, longint'(fclk0_rise * 1000.0)));

  always @(tx1_data or tx1_frame)
    if (core_phase != 4 && !(tx_fclk1 === 1'b1 && (fclk1_rise == $realtime || fclk1_fall > fclk1_rise)))
      fail($sformatf("group 1 lanes switched off the rising edge of tx_fclk1 (clock %b, last rise at %0d ps)",
                     tx_fclk1, longint'(fclk1_rise * 1000.0)));

  // Loopback from the TX lanes to the RX pins
  always @(negedge rx_clk) rx_data = rx_value;

  task automatic update_loopback();
    longint index, start, total_i, total_q;
    logic [31:0] term;
    index = cycle - loop_delay;
    rx_value = 32'd0;
    if (index < 0) return;
    start = hist_frame[index % HIST];
    if (start < 0 || start + 3 > cycle - 1 || cycle - start >= HIST - 8) return;
    total_i = 0;
    total_q = 0;
    for (int p = 0; p < 4; p++) begin
      term = loop_gain(hist_lane0[(start + p) % HIST], gain[p]);
      total_i += hi_part(term, 16);
      total_q += lo_part(term, 16);
      term = loop_gain(hist_lane1[(start + p) % HIST], gain[4 + p]);
      total_i += hi_part(term, 16);
      total_q += lo_part(term, 16);
    end
    rx_value = pack16(sat(total_i, 16), sat(total_q, 16));
  endtask

  // Calibration model
  function automatic int next_subcarrier();
    int j;
    for (int i = 1; i <= 8; i++) begin
      j = ((cal_last < 0 ? -1 : cal_last) + i) & 7;
      if (cal_mask[j]) return j;
    end
    return -1;
  endfunction

  task automatic burst_expectation();
    longint ri, rq, yi, yq, pi, pq;
    logic [31:0] y;
    logic [15:0] p;
    ri = 0;
    rq = 0;
    cal_pilot_complete = 1'b1;
    for (int n = 0; n < 2048; n++) begin
      if (!pilot_known[n >> 2]) begin
        cal_pilot_complete = 1'b0;
        break;
      end
      p = pilot_memory[n >> 2][16 * (n & 3) +: 16];
      cal_pilot[n] = pilot_word(p, cal_c);
      y = loop_gain(cal_pilot[n], gain[cal_k]);
      yi = hi_part(y, 16);
      yq = lo_part(y, 16);
      pi = hi_part(p, 8);
      pq = lo_part(p, 8);
      ri += 4 * (yi * pi + yq * pq);
      rq += 4 * (yq * pi - yi * pq);
    end
    cal_e = response(ri, rq, cal_norm);
    cal_update = !below_floor(cal_e, longint'(cal_floor));
    cal_c_new = cal_update ? loop_update(cal_c, divide(cal_c, cal_e), cal_mu, corr_first[cal_k]) : cal_c;
  endtask

  task automatic burst_start(input longint at_edge);
    cal_k = next_subcarrier();
    cal_guard_edge = at_edge;
    cal_hold_edge = next_edge_at(at_edge, (grid + 1) % 4);
    if (last_accept >= cal_hold_edge - 3) begin
      cal_t0_min = last_accept + 10;
      cal_t0_max = last_accept + 10;
    end else begin
      cal_t0_min = cal_hold_edge + 3;
      if (last_accept + 10 > cal_t0_min) cal_t0_min = last_accept + 10;
      cal_t0_max = cal_hold_edge + 3 + 16;
    end
    cal_c = corr[cal_k];
    burst_expectation();

    // Keep the pilot window of an earlier burst away from a burst aborted before its pilot
    cal_t0 = longint'(1) <<< 40;
    cal_state = 1;
  endtask

  task automatic burst_complete(input longint earliest, input longint latest);
    if (!cal_pilot_complete) fail("bench lets a burst complete with part of the pilot unwritten");
    cal_state = 0;
    bursts_done++;
    cal_result_k = cal_k;
    cal_result_e = cal_e;
    cal_result_update = cal_update;
    cal_last = cal_k;
    if (cal_update) begin
      corr[cal_k] = cal_c_new;
      corr_first[cal_k] = 1'b0;
      irq_event(IRQ_CAL_UPDATE);
      refold_request(earliest, latest + REFOLD_START_SLACK);
    end else begin
      irq_event(IRQ_CAL_FLOOR);
    end
    $display("bench: burst on subcarrier %0d done, e %s, %s, c %s", cal_k, hex32(cal_e),
             cal_update ? "updated" : "below the floor", hex32(corr[cal_k]));
  endtask

  // The stream resumes in the first slot 0 that starts after the abort. latest is the last edge at which the block
  // may take the abort, or -1 where it has no bound.
  task automatic burst_abort(input string reason, input longint latest);
    cal_state = 4;
    cal_abort_edge = cycle;
    cal_resume_min = next_edge_at(cycle, (grid + 1) % 4) + 1;
    cal_resume_max = (latest < 0) ? -1 : next_edge_at(latest, (grid + 1) % 4) + 1;
    if (abort_count < 65535) abort_count++;
    bursts_aborted++;
    irq_event(IRQ_CAL_ABORT);
    $display("bench: burst on subcarrier %0d aborted (%s) at cycle %0d", cal_k, reason, cycle);
  endtask

  function automatic longint last_word_edge();
    return cal_t0 + longint'(cal_lag) + 8191;
  endfunction

  // Lane check of one launch at_edge
  task automatic check_data_word(input longint launch, input logic [31:0] lane0, input logic [31:0] lane1,
                                 input bit frame_expected);
    longint accept_edge;
    int p, first;
    bit any, match [NS];
    logic [255:0] words, diagnosis;
    accept_edge = expect_accept[launch % 64];
    p = expect_slot[launch % 64];
    expect_accept[launch % 64] = -1;
    if ((p == 0) != frame_expected)
      fail($sformatf("words of the sample accepted at edge %0d leave off the frame grid", accept_edge));
    if (cal_state == 2 && launch >= cal_t0)
      fail($sformatf("pilot frames started at edge %0d before the sample accepted at edge %0d had left", cal_t0, accept_edge));
    any = 1'b0;
    first = -1;
    for (int s = 0; s < NS; s++) begin
      match[s] = 1'b0;
      if (st_alive[s]) begin
        if (first < 0) first = s;
        words = st_sample[s][accept_edge % 32];
        match[s] = words[32 * p +: 32] == lane0 && words[32 * (4 + p) +: 32] == lane1;
        any |= match[s];
      end
    end
    if (!any) begin
      words = st_sample[first][accept_edge % 32];
      for (int b = 0; b < 2; b++)
        for (int r = 0; r < 256; r++)
          if (st_known[first][b][r]) begin
            diagnosis = sample_words(accept_data[accept_edge % 32], st_bank[first][b][r]);
            if (diagnosis[32 * p +: 32] == lane0 && diagnosis[32 * (4 + p) +: 32] == lane1) begin
              $display("bench: note: seen words match beam %0d of bank %0d (sample beam %0d, previous sample beam %0d, last strobe at edge %0d, live bank %0d)",
                       r, b, accept_beam[accept_edge % 32], accept_beam[(accept_edge - 4) % 32], last_strobe_edge, st_live[first]);
              if (keep_going && p == 0)
                for (int s = 0; s < NS; s++)
                  if (st_alive[s]) begin
                    st_act_row[s] = st_bank[first][b][r];
                    st_act_valid[s] = 1'b1;
                  end
            end
          end
      fail($sformatf("sample accepted at edge %0d (data %016x), subcarriers %0d and %0d at edge %0d: expected %s %s, seen %s %s",
                     accept_edge, accept_data[accept_edge % 32], p, 4 + p, launch, hex32(words[32 * p +: 32]),
                     hex32(words[32 * (4 + p) +: 32]), hex32(lane0), hex32(lane1)));
    end
    if (any) for (int s = 0; s < NS; s++) if (st_alive[s] && !match[s]) begin
      st_alive[s] = 1'b0;
      if (debug) $display("bench: debug: edge %0d drops state %0d (last swap %0d)", launch, s, st_last_swap[s]);
    end
    if (any) saturation_word(launch, accept_edge, p);
    if (p == 3) begin
      if (latency_seen < 0) latency_seen = int'(launch - accept_edge);
      else if (latency_seen != int'(launch - accept_edge))
        fail($sformatf("latency changed from %0d to %0d cycles", latency_seen, launch - accept_edge));
    end
  endtask

  // Count the clipped samples of a data word
  task automatic saturation_word(input longint launch, input longint accept_edge, input int p);
    int first, clips;
    logic [7:0] flags;
    first = -1;
    for (int s = 0; s < NS; s++)
      if (st_alive[s]) begin
        if (first < 0) first = s;
        else if (st_clip[s][accept_edge % 32][p] != st_clip[first][accept_edge % 32][p] ||
                 st_clip[s][accept_edge % 32][4 + p] != st_clip[first][accept_edge % 32][4 + p])
          fail($sformatf("bench: states that agree on the words at edge %0d disagree on their clipping", launch));
      end
    flags = st_clip[first][accept_edge % 32];
    clips = int'(flags[p]) + int'(flags[4 + p]);
    saturation_step[launch % HIST] = 2'(clips);
    if (clips > 0) begin
      saturation_min = (saturation_min + clips > 65535) ? 65535 : saturation_min + clips;
      saturation_max = (saturation_max + clips > 65535) ? 65535 : saturation_max + clips;
      saturation_seen += clips;
      saturation_irq_unsure = 1'b0;
      irq_event(IRQ_SATURATION);
    end
  endtask

  function automatic longint saturation_sum(input longint from_edge, input longint to_edge);
    longint total;
    total = 0;
    for (longint e = from_edge; e <= to_edge; e++) if (e >= 0) total += saturation_step[e % HIST];
    return total;
  endfunction

  task automatic check_other_word(input longint launch, input logic [31:0] lane0, input logic [31:0] lane1);
    longint start, n;
    int p;
    logic [31:0] expect0, expect1, pilot;
    start = launch - ((launch - grid) % 4 + 4) % 4;
    p = int'(launch - start);
    expect0 = 32'd0;
    expect1 = 32'd0;

    // Find the first pilot frame
    if (cal_state == 1) begin
      if (start > cal_t0_max)
        fail($sformatf("no pilot frame by edge %0d (guard at edge %0d, last acceptance %0d)", cal_t0_max, cal_guard_edge, last_accept));
      if (p == (cal_k & 3) && start >= cal_t0_min) begin
        pilot = (cal_k < 4) ? lane0 : lane1;
        if (pilot == cal_pilot[0] && ((cal_k < 4) ? lane1 : lane0) == 32'd0) begin
          cal_t0 = start;
          cal_state = 2;
          $display("bench: pilot on subcarrier %0d starts at edge %0d (guard at %0d, last acceptance %0d)",
                   cal_k, cal_t0, cal_guard_edge, last_accept);
        end
      end
    end

    // Pilot frames and frames around them
    if ((cal_state == 2 || cal_state == 4) && launch >= cal_t0 && launch < cal_t0 + 8192 && start >= cal_t0) begin
      n = (launch - cal_t0) >> 2;
      if (!pilot_known[n >> 2]) fail($sformatf("bench lets the pilot reach word %0d, which it never wrote", n >> 2));
      if (cal_k == p) expect0 = cal_pilot[n];
      if (cal_k == 4 + p) expect1 = cal_pilot[n];
      if (cal_state == 4 && launch > cal_abort_edge) begin
        if ((lane0 == expect0 || lane0 == 32'd0) && (lane1 == expect1 || lane1 == 32'd0)) begin
          expect0 = lane0;
          expect1 = lane1;
        end
      end
      if (cal_state == 2 && launch == cal_t0 + 8191) cal_state = 3;
    end
    if (lane0 != expect0 || lane1 != expect1) begin
      if (cal_state == 1 && p == (cal_k & 3) && start >= cal_t0_min)
        fail($sformatf("edge %0d: expected zero words or pilot frame 0 (%s) on subcarrier %0d, seen %s %s",
                       launch, hex32(cal_pilot[0]), cal_k, hex32(lane0), hex32(lane1)));
      fail($sformatf("edge %0d, subcarriers %0d and %0d: expected %s %s, seen %s %s (no sample; calibration state %0d)",
                     launch, p, 4 + p, hex32(expect0), hex32(expect1), hex32(lane0), hex32(lane1), cal_state));
    end
  endtask

  function automatic bit expect_nonzero(input longint launch);
    int first;
    logic [255:0] words;
    int p;
    if (grid_known && ((launch - grid) % 4 + 4) % 4 == 0) return 1;
    if (expect_accept[launch % 64] >= 0 && expect_accept[launch % 64] + 6 + expect_slot[launch % 64] == launch) begin
      first = state_first();
      p = expect_slot[launch % 64];
      words = st_sample[first][expect_accept[launch % 64] % 32];
      return words[32 * p +: 32] != 32'd0 || words[32 * (4 + p) +: 32] != 32'd0;
    end
    return 0;
  endfunction

  task automatic check_lanes(input longint launch, input logic [31:0] lane0, input logic [31:0] lane1,
                             input bit frame0, input bit frame1);
    bit frame_expected;
    frame_expected = grid_known && ((launch - grid) % 4 + 4) % 4 == 0;
    if (frame0 !== frame_expected || frame1 !== frame_expected)
      fail($sformatf("frame lanes %b %b at edge %0d, expected %b", frame0, frame1, launch, frame_expected));
    if (expect_accept[launch % 64] >= 0 && expect_accept[launch % 64] + 6 + expect_slot[launch % 64] == launch)
      check_data_word(launch, lane0, lane1, frame_expected);
    else
      check_other_word(launch, lane0, lane1);
  endtask

  // Per-at_edge model of the block
  bit     guard_previous = 1'b0;
  bit     strobe_previous = 1'b0;
  bit     since_saved = 1'b0;
  longint underflow_checked = 0;

  task automatic core_edge();
    logic [31:0] lane0, lane1;
    logic [63:0] tdata;
    logic [7:0]  tuser;
    bit frame0, frame1, tready, tvalid, strobe, guard, accepted, zero, certain, possible;
    longint launch;
    int alive_now [NS];
    int t;

    cycle++;
    launch = cycle - 1;
    saturation_step[launch % HIST] = 2'd0;
    lane0 = tx0_data;
    lane1 = tx1_data;
    frame0 = tx0_frame;
    frame1 = tx1_frame;
    tready = s_axis_tready;
    tvalid = s_axis_tvalid;
    tdata = s_axis_tdata;
    tuser = s_axis_tuser;
    strobe = dfe_sym_strobe;
    guard = dfe_tdd_guard;
    accepted = tready && tvalid;
    hist_tready[cycle % HIST] = tready;
    zero = lane0 == 32'd0 && lane1 == 32'd0 && !frame0 && !frame1;

    if (core_phase != 4 && $isunknown({lane0, lane1, frame0, frame1, tready}))
      fail($sformatf("unknown value on the TX lanes or TREADY at edge %0d", cycle));

    // Match the lanes to the words the DAC took after the previous launch edge
    if (core_phase != 4 && ({frame0, lane0} !== fclk0_word || {frame1, lane1} !== fclk1_word))
      fail($sformatf("TX lanes at edge %0d are not the words launched at edge %0d", cycle, launch));

    // Follow the core reset input
    case (core_phase)
      4: begin
        if (core_rst_n) begin
          core_phase = 3;
          core_rise_edge = cycle;
        end
      end
      0: begin
        if (!core_rst_n) begin
          core_phase = 1;
          core_fall_edge = cycle;
          reset_live_edge = cycle - 1;
        end
      end
      2: begin
        if (core_rst_n) begin
          core_phase = 3;
          core_rise_edge = cycle;
        end
      end
      3: begin
        if (!core_rst_n) begin
          core_phase = 2;
          core_fall_edge = cycle;
        end
      end
      default: ;
    endcase

    // Lanes
    if (core_phase == 1 && launch >= core_fall_edge) begin
      if (zero && expect_nonzero(launch)) begin
        // The reset took effect after the last edge whose lanes still carried words
        if (reset_live_edge + 1 > core_fall_edge + 3)
          fail($sformatf("core reset not applied by edge %0d, input fell before edge %0d", core_fall_edge + 3, core_fall_edge));
        if (launch < core_fall_edge + 1)
          fail($sformatf("core reset applied at edge %0d, input fell before edge %0d", launch, core_fall_edge));
        core_applied_edge = (reset_live_edge + 1 == launch) ? launch : -1;
        for (longint e = (launch < core_fall_edge + 3 ? launch : core_fall_edge + 3); e <= launch; e++)
          if (hist_tready[e % HIST])
            fail($sformatf("TREADY high at edge %0d, at or after the edge that applied the core reset", e));
        core_phase = 2;
      end else begin
        if (launch > core_fall_edge + 3 && !zero)
          fail($sformatf("TX lanes not cleared at edge %0d, core reset input fell before edge %0d", launch, core_fall_edge));
        check_lanes(launch, lane0, lane1, frame0, frame1);
        if (!zero) reset_live_edge = launch;
      end
      if (core_phase == 2) begin
        model_core_reset();
        grid_known = 1'b0;
        last_frame_start = -1;
        if (reset_probe) $display("bench: core reset applied at edge %0d (input fell before edge %0d)", core_applied_edge, core_fall_edge);
      end
    end else if (core_phase == 2) begin
      if (!zero) fail($sformatf("TX lanes not zero at edge %0d during core reset", launch));
    end else if (core_phase == 3) begin
      if (frame0 || frame1) begin
        grid = int'(launch % 4);
        grid_known = 1'b1;
        core_phase = 0;
        if (launch > core_rise_edge + 24) fail($sformatf("frame lanes resumed at edge %0d, core reset released before edge %0d", launch, core_rise_edge));
        check_lanes(launch, lane0, lane1, frame0, frame1);
      end else begin
        if (!zero) fail($sformatf("TX lanes not zero at edge %0d after core reset", launch));
        if (launch > core_rise_edge + 24) fail($sformatf("no frame lane by edge %0d after core reset", launch));
      end
    end else if (core_phase == 0) begin
      check_lanes(launch, lane0, lane1, frame0, frame1);
    end
    if (frame0 && core_phase <= 1) last_frame_start = launch;
    hist_lane0[launch % HIST] = lane0;
    hist_lane1[launch % HIST] = lane1;
    hist_frame[launch % HIST] = last_frame_start;

    // TREADY
    // Skip edges of the power-up reset before the latest edge that can apply it, because until then
    // the core holds its arbitrary start state.
    if (core_phase >= 2) begin
      if (tready && (core_phase != 4 || cycle >= core_fall_edge + 3))
        fail($sformatf("TREADY high at edge %0d while the core is in reset or not yet framed", cycle));
    end else if (core_phase <= 1) begin
      if (tready && !is_accept_edge(cycle)) fail($sformatf("TREADY high outside slot 0 at edge %0d", cycle));
      if (is_accept_edge(cycle) && core_phase == 0 && check_tready) begin
        if (stream_pending && stream_target && tready) begin
          stream_pending = 1'b0;
          stream_model = 1'b1;
        end
        if (tready && !stream_model && !stream_pending) fail($sformatf("TREADY high at edge %0d with the stream disabled", cycle));
        if ((cal_state == 1 || cal_state == 2) && cycle > cal_hold_edge && tready)
          fail($sformatf("TREADY high at edge %0d during a calibration burst (guard at %0d)", cycle, cal_guard_edge));
        if (cal_state == 3 && tready) begin
          if (cycle < last_word_edge() - 1)
            fail($sformatf("TREADY returned at edge %0d before the last correlator word (%0d)", cycle, last_word_edge()));
          burst_complete(cycle - 8, cycle);
        end
        if (cal_state == 4 && tready && cycle > cal_hold_edge && cycle < cal_resume_min)
          miss($sformatf("TREADY high at edge %0d, before the first frame boundary after the burst aborted at edge %0d", cycle,
                         cal_abort_edge));
        if (cal_state == 4 && !tready && cal_resume_max >= 0 && cycle >= cal_resume_max && stream_model && !stream_pending)
          miss($sformatf("TREADY low at edge %0d, in slot 0 of the first frame after the burst aborted at edge %0d", cycle,
                         cal_abort_edge));
        if (cal_state == 4 && tready) cal_state = 0;
        if (!tready && stream_model && !stream_pending && cal_state == 0)
          fail($sformatf("TREADY low at edge %0d with the stream enabled", cycle));
      end
    end
    if (stream_pending && cycle > stream_settle && stream_settle > 0) begin
      stream_pending = 1'b0;
      stream_model = stream_target;
    end

    if (core_phase <= 1) begin
      // Refold progress and swaps while the stream is disabled
      for (int s = 0; s < NS; s++)
        if (st_alive[s]) begin
          if (st_refold[s] == 1 && cycle > st_end_max[s]) begin
            st_refold[s] = 2;
            st_irq[s][IRQ_REFOLD_DONE] = 1'b1;
          end
          if (!stream_model && !stream_pending && st_refold[s] == 2) swap(s, cycle, st_end_min[s]);
        end

      // Underflow count
      if (is_accept_edge(cycle) && tready && !tvalid) begin
        certain = !guard && !guard_previous && accepted_since_strobe && !strobe && !strobe_previous;
        possible = (!guard || !guard_previous) && (accepted_since_strobe || (strobe_previous && since_saved));
        if (certain) begin
          underflow_min++;
          irq_event(IRQ_UNDERFLOW);
        end
        if (possible) underflow_max++;
      end

      // Acceptance
      if (accepted) begin
        accepted_count++;
        if (accepted_count == 1) first_accept_edge = cycle;
        last_accept_edge = cycle;
        accept_data[cycle % 32] = tdata;
        accept_edge_ring[cycle % 32] = cycle;
        accept_beam[cycle % 32] = tuser;
        for (int s = 0; s < NS; s++)
          if (st_alive[s]) begin
            if (st_copy_pending[s]) begin
              st_act_valid[s] = st_copy_valid[s];
              st_act_row[s] = st_copy_row[s];
              st_copy_pending[s] = 1'b0;
            end
            st_sample[s][cycle % 32] = st_act_valid[s] ? sample_words(tdata, st_act_row[s]) : 256'd0;
            st_clip[s][cycle % 32] = st_act_valid[s] ? sample_clips(tdata, st_act_row[s]) : 8'd0;
          end
        for (int p = 0; p < 4; p++) begin
          expect_accept[(cycle + 6 + p) % 64] = cycle;
          expect_slot[(cycle + 6 + p) % 64] = p;
        end
        last_accept = cycle;
      end

      // Strobe, which applies from the first sample accepted at a later edge
      if (strobe) begin
        for (int s = 0; s < NS; s++) alive_now[s] = st_alive[s];
        for (int s = 0; s < NS; s++)
          if (alive_now[s]) begin
            if (st_refold[s] == 2) begin
              if (debug) $display("bench: debug: strobe %0d swaps state %0d (end window %0d to %0d)", cycle, s, st_end_min[s], st_end_max[s]);
              swap(s, cycle, cycle);
            end else if (st_refold[s] == 1 && cycle > st_end_min[s]) begin
              t = state_free();
              if (t < 0) fail("too many open alternatives of the swap time");
              state_copy(t, s);
              swap(t, cycle, cycle);
              if (debug) $display("bench: debug: strobe %0d forks state %0d into %0d (end window %0d to %0d)", cycle, s, t, st_end_min[s], st_end_max[s]);
              set_copy(t);
            end
            set_copy(s);
          end
        since_saved = accepted_since_strobe;
        last_strobe_edge = cycle;
        accepted_since_strobe = 1'b0;
      end
      if (accepted) begin
        beam_pending = tuser;
        accepted_since_strobe = 1'b1;
      end

      // Weights follow the latest beam while the stream is disabled
      if (!stream_model)
        for (int s = 0; s < NS; s++)
          if (st_alive[s]) begin
            st_copy_pending[s] = 1'b0;
            st_act_valid[s] = st_valid[s][st_live[s]] && st_known[s][st_live[s]][beam_pending];
            st_act_row[s] = st_bank[s][st_live[s]][beam_pending];
          end

      // Calibration bursts
      if (guard && !guard_previous && core_phase == 0 && cal_state == 0 && ctrl_cal && cal_mask != 8'd0 && grid_known)
        burst_start(cycle);
      if (!guard && guard_previous && (cal_state == 1 || cal_state == 2 || (cal_state == 3 && cycle <= last_word_edge() + 1))) begin
        if (cal_state == 3 && cycle >= last_word_edge() - 1)
          fail($sformatf("bench lets the guard fall at edge %0d, within a cycle of the last correlator word", cycle));
        burst_abort("guard fell", cycle);
      end
      if ((!rx_rst_n || rx_fault) && (cal_state == 1 || cal_state == 2 || (cal_state == 3 && cycle < last_word_edge() - 1)))
        burst_abort(rx_fault ? "RX FIFO error" : "RX reset", rx_fault ? -1 : cycle + 4);
      if (cal_state == 3 && !stream_model && cycle > last_word_edge() + MAX_UPDATE_CYCLES)
        burst_complete(last_word_edge() - 1, cycle);
      if (cal_state == 3 && stream_model && cycle > last_word_edge() + MAX_UPDATE_CYCLES + 8)
        fail($sformatf("no TREADY by edge %0d after the burst (last correlator word at %0d)", cycle, last_word_edge()));
      if (cal_state == 4 && cycle > cal_abort_edge + 64 && !stream_model) cal_state = 0;
      if (cal_state == 4 && cycle > cal_abort_edge + 64 && stream_model) fail($sformatf("no TREADY by edge %0d after an aborted burst", cycle));

      states_merge();
    end
    guard_previous = guard;
    strobe_previous = strobe;

    update_loopback();
    drive_next(accepted);
    ->edge_done;
  endtask

  always @(posedge core_clk) core_edge();

  // APB requester
  bit      apb_abandon = 1'b0;
  longint  apb_start_edge = 0;
  longint  apb_end_edge = 0;
  realtime apb_select_time = 0.0;
  realtime apb_done_time = 0.0;
  int      apb_reset_edges = 0;
  longint  apb_accesses = 0;

  // Count apb_clk edges since each reset fell and since core_rst_n rose
  // The power-up level counts as a fall at time 0. This holds because the bench's registers start at zero. With unknown
  // registers the asynchronous clear would see no edge at time 0, and the power-up reset would land one edge later.
  // An edge at the same time as a fall is not counted, because the synchronizer samples the level from before it. The
  // edge's block may run before or after the reset's own block at that time, so an edge counts only once that block has
  // recorded the fall, and only if it comes later.
  realtime core_fall_time = 0.0;
  realtime apb_fall_time = 0.0;
  bit      apb_fall_seen = 1'b1;
  int      apb_edges_after_fall = 0;
  int      apb_edges_after_rise = -1;

  always @(negedge core_rst_n) begin
    core_fall_time = $realtime;
    apb_edges_after_fall = 0;
    apb_edges_after_rise = -1;
  end

  always @(posedge core_rst_n) apb_edges_after_rise = 0;

  always @(negedge apb_rst_n) begin
    apb_fall_time = $realtime;
    apb_fall_seen = 1'b1;
  end

  always @(posedge apb_rst_n) apb_fall_seen = 1'b0;

  // Check PREADY and PSLVERR low while the APB side is in reset
  // Either reset is applied at the third edge after the fall, and the values sampled there are those of the cycle that
  // this edge ends. The APB side leaves the core reset at the second edge after the rise or later.
  always @(posedge apb_clk) begin
    if (apb_rst_n) apb_reset_edges = 0;
    else if (apb_fall_seen && $realtime > apb_fall_time) apb_reset_edges++;
    if (apb_reset_edges >= 3 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      fail($sformatf("PREADY or PSLVERR not low while the APB side is in reset (PREADY %b PSLVERR %b at apb_clk edge %0d after apb_rst_n fell)",
                     apb_pready, apb_pslverr, apb_reset_edges));

    if (apb_edges_after_fall >= 0 && $realtime > core_fall_time) apb_edges_after_fall++;
    if (apb_edges_after_rise >= 0) apb_edges_after_rise++;
    if (apb_edges_after_fall >= 3 && apb_edges_after_rise <= 2 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      miss($sformatf("PREADY %b PSLVERR %b at apb_clk edge %0d after core_rst_n fell (%0d after it rose), APB side in reset",
                     apb_pready, apb_pslverr, apb_edges_after_fall, apb_edges_after_rise));
    if (core_phase == 0 && apb_rst_n && apb_reset_edges == 0 && $isunknown(apb_irq))
      fail("apb_irq unknown after reset");
  end

  // Check them again between edges, from the middle of that cycle
  always @(negedge apb_clk)
    if (apb_edges_after_fall >= 2 && apb_edges_after_rise <= 1 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      miss($sformatf("PREADY %b PSLVERR %b after apb_clk edge %0d after core_rst_n fell, APB side in reset",
                     apb_pready, apb_pslverr, apb_edges_after_fall));

  bit          request_pending = 1'b0;
  bit          request_write = 1'b0;
  logic [15:0] request_address = 16'd0;
  logic [31:0] request_value = 32'd0;
  bit          request_now = 1'b0;
  bit          request_model = 1'b0;
  logic [31:0] response_data = 32'd0;
  bit          response_error = 1'b0;
  bit          response_done = 1'b0;

  // Run every access in one process, so the model hooks exist once
  initial begin
    forever begin
      wait (request_pending);
      if (request_model) model_write_before(request_address, request_value);
      apb_transfer();
      if (request_model && response_error)
        fail($sformatf("PSLVERR on the write of %s to address %04x", hex32(request_value), request_address));
      if (request_model) model_write_after(request_address, request_value, apb_start_edge, apb_end_edge);
      request_pending = 1'b0;
    end
  end

  task automatic apb_transfer();
    response_done = 1'b0;
    response_error = 1'b0;
    response_data = 32'd0;
    if (!request_now) @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = request_write;
    apb_paddr = request_address;
    apb_pwdata = request_write ? request_value : 32'h5A5A_A5A5;
    apb_start_edge = cycle;
    apb_select_time = $realtime;
    @(posedge apb_clk);
    #1;
    if (!apb_abandon) begin
      apb_penable = 1'b1;
      for (int t = 0; t < 600 && !response_done && !apb_abandon; t++) begin
        @(posedge apb_clk);
        if (!apb_abandon && apb_pready === 1'b1) begin
          response_data = apb_prdata;
          response_error = apb_pslverr;
          response_done = 1'b1;
          apb_done_time = $realtime;
          if ($isunknown({apb_prdata, apb_pslverr})) fail($sformatf("unknown PRDATA or PSLVERR from address %04x", request_address));
        end
      end
    end
    apb_end_edge = cycle;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_accesses++;
    if (!response_done && !apb_abandon) fail($sformatf("no PREADY for the access to address %04x", request_address));
  endtask

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] value,
                            output logic [31:0] data, output bit error, output bit done, input bit now = 1'b0);
    request_write = write;
    request_address = address;
    request_value = value;
    request_now = now;
    request_model = 1'b0;
    request_pending = 1'b1;
    wait (!request_pending);
    data = response_data;
    error = response_error;
    done = response_done;
  endtask

  task automatic model_write_before(input logic [15:0] address, input logic [31:0] value);
    if ((address & 16'hFFFC) == A_CTRL && value[0] != ctrl_stream) begin
      stream_pending = 1'b1;
      stream_target = value[0];
      stream_settle = 0;
    end
  endtask

  task automatic model_write_after(input logic [15:0] address, input logic [31:0] value, input longint earliest,
                                   input longint latest);
    logic [15:0] word;
    logic [383:0] row;
    word = address & 16'hFFFC;
    if (word == A_CTRL) begin
      ctrl_stream = value[0];
      ctrl_cal = value[1];
      if (stream_pending) stream_settle = cycle + 8;
    end else if (word == A_IRQ_STATUS) begin
      for (int s = 0; s < NS; s++) st_irq[s] = st_irq[s] & ~value[7:0];
      // A clip launched while the write was under way may have set SATURATION again
      if (value[IRQ_SATURATION] && saturation_sum(earliest, cycle - 1) > 0) saturation_irq_unsure = 1'b1;
    end else if (word == A_IRQ_ENABLE) begin
      irq_enable = value[7:0];
    end else if (word == A_COMMAND) begin
      case (value[2:0])
        CMD_REFOLD: refold_request(earliest, latest + REFOLD_START_SLACK);
        CMD_ROW_COMMIT: begin
          for (int n = 0; n < 16; n++) row[24 * n +: 24] = stage[n];
          codebook[row_register] = row;
          codebook_known[row_register] = 1'b1;
        end
        CMD_ROW_FETCH: begin
          if (!codebook_known[row_register]) fail($sformatf("bench fetches row %0d that it never wrote", row_register));
          for (int n = 0; n < 16; n++) stage[n] = codebook[row_register][24 * n +: 24];
        end
        CMD_PILOT_COMMIT: begin
          pilot_memory[pilot_address] = pilot_stage;
          pilot_known[pilot_address] = 1'b1;
        end
        CMD_PILOT_FETCH: begin
          if (!pilot_known[pilot_address]) fail($sformatf("bench fetches pilot word %0d that it never wrote", pilot_address));
          pilot_stage = pilot_memory[pilot_address];
        end
        default: ;
      endcase
    end else if (word == A_ROW) begin
      row_register = value[7:0];
    end else if (word == A_PILOT_ADDR) begin
      pilot_address = value[8:0];
    end else if (word == A_PILOT_LO) begin
      pilot_stage[31:0] = value;
    end else if (word == A_PILOT_HI) begin
      pilot_stage[63:32] = value;
    end else if (word >= A_STAGE && word < A_STAGE + 16'h40) begin
      stage[(word - A_STAGE) >> 2] = value[23:0];
    end else if (word == A_CAL_MASK) begin
      cal_mask = value[7:0];
    end else if (word == A_CAL_LAG) begin
      cal_lag = int'(value[13:0]);
    end else if (word == A_CAL_NORM) begin
      cal_norm = int'(value[4:0]);
    end else if (word == A_CAL_MU) begin
      cal_mu = int'(value[3:0]);
    end else if (word == A_CAL_FLOOR) begin
      cal_floor = int'(value[16:0]);
    end else if (word == A_CAL_ABORTS) begin
      abort_count = 0;
    end else if (word == A_UNDERFLOWS) begin
      underflow_min = 0;
      underflow_max = 0;
    end else if (word == A_SATURATIONS) begin
      // The clear keeps the samples launched from its own edge on, somewhere in the access
      saturation_min = saturation_sum(latest, cycle - 1);
      saturation_max = saturation_sum(earliest, cycle - 1);
    end else if (word >= A_CORR && word < A_CORR + 16'h20) begin
      corr[(word - A_CORR) >> 2] = value;
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    request_write = 1'b1;
    request_address = address;
    request_value = value;
    request_now = 1'b0;
    request_model = 1'b1;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit error, done;
    apb_access(1'b0, address, 32'd0, data, error, done);
    if (error) fail($sformatf("PSLVERR on the read of address %04x", address));
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: address %04x reads %s, expected %s (mask %s)", what, address, hex32(data), hex32(expected), hex32(mask)));
  endtask

  // Scenario helpers
  task automatic wait_cycles(input longint count);
    repeat (count) @(edge_done);
  endtask

  task automatic wait_until(input longint at_edge);
    while (cycle < at_edge) @(edge_done);
  endtask

  task automatic wait_settled(input longint limit, input string what);
    longint stop;
    stop = cycle + limit;
    while (!(states_alive() == 1 && st_refold[state_first()] == 0 && !st_queued[state_first()])) begin
      if (cycle > stop) fail($sformatf("%s: refold and swap not settled after %0d cycles", what, limit));
      @(edge_done);
    end
  endtask

  task automatic wait_burst_idle(input longint limit, input string what);
    longint stop;
    stop = cycle + limit;
    while (cal_state != 0) begin
      if (cycle > stop) fail($sformatf("%s: burst still running after %0d cycles", what, limit));
      @(edge_done);
    end
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #40.123;
    apb_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;
    while (core_phase != 0) @(edge_done);
    repeat (4) @(posedge apb_clk);
    reg_check(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
  endtask

  function automatic logic [383:0] random_row();
    logic [383:0] row;
    for (int n = 0; n < 16; n++) row[24 * n +: 24] = 24'($urandom);
    return row;
  endfunction

  task automatic write_row(input int row, input logic [383:0] data);
    for (int n = 0; n < 16; n++) reg_write(A_STAGE + 16'(4 * n), {8'd0, data[24 * n +: 24]});
    reg_write(A_ROW, row);
    reg_write(A_COMMAND, CMD_ROW_COMMIT);
  endtask

  task automatic load_beams(input int count);
    for (int b = 0; b < count; b++) write_row(b, random_row());
    $display("bench: codebook rows 0 to %0d written", count - 1);
  endtask

  task automatic fill_pilot(input int words = 512);
    logic [63:0] word;
    for (int w = 0; w < words; w++) begin
      for (int j = 0; j < 4; j++) word[16 * j +: 16] = chirp_sample[4 * w + j];
      reg_write(A_PILOT_ADDR, w);
      reg_write(A_PILOT_LO, word[31:0]);
      reg_write(A_PILOT_HI, word[63:32]);
      reg_write(A_COMMAND, CMD_PILOT_COMMIT);
      if (w % 128 == 127 || w == words - 1) $display("bench: pilot words 0 to %0d written", w);
    end
  endtask

  task automatic refold_now(input string what);
    reg_write(A_COMMAND, CMD_REFOLD);
    wait_settled(6000, what);
  endtask

  task automatic setup_calibration(input logic [7:0] mask);
    reg_write(A_CAL_MASK, mask);
    reg_write(A_CAL_LAG, loop_delay + 6);
    reg_write(A_CAL_NORM, NORM);
    reg_write(A_CAL_MU, MU);
    reg_write(A_CAL_FLOOR, FLOOR);
  endtask

  // Guard period of one burst: rise at a given at_edge, fall well after the last correlator word
  longint guard_length = 8192 + 600;

  task automatic guard_period(input longint rise, input longint length);
    guard_rise_at = rise;
    guard_fall_at = rise + length;
    wait_until(rise + length + 2);
  endtask

  task automatic run_burst(input string what);
    longint rise;
    int count_before;
    count_before = bursts_done;
    rise = cycle + 40;
    guard_period(rise, guard_length);
    wait_burst_idle(MAX_UPDATE_CYCLES + 200, what);
    if (bursts_done != count_before + 1) fail($sformatf("%s: the burst did not complete", what));
  endtask

  task automatic check_burst_result(input string what, output int lag);
    logic [31:0] data;
    reg_check(A_CAL_RESPONSE, cal_result_e, 32'hFFFF_FFFF, {what, ": CAL_RESPONSE"});
    reg_read(A_CAL_RESULT, data);
    if (data[2:0] != 3'(cal_result_k) || data[8] != cal_result_update || data[5:4] == 2'd3 || (data & ~32'h0000_0137) != 0)
      fail($sformatf("%s: CAL_RESULT %s, expected subcarrier %0d, update %0d", what, hex32(data), cal_result_k, cal_result_update));
    lag = int'(data[5:4]) - 1;
    reg_check(A_CORR + 16'(4 * cal_result_k), corr[cal_result_k], 32'hFFFF_FFFF, {what, ": CORR"});
  endtask

  // Interrupt status against the model
  logic [7:0] irq_unsure = 8'd0;

  function automatic logic [7:0] irq_all();
    logic [7:0] all;
    all = 8'hFF;
    for (int s = 0; s < NS; s++) if (st_alive[s]) all &= st_irq[s];
    return all;
  endfunction

  task automatic check_irq_status(input string what);
    logic [7:0] all, any, unsure, after;
    logic [31:0] data;
    all = 8'hFF;
    any = 8'h00;
    for (int s = 0; s < NS; s++)
      if (st_alive[s]) begin
        all &= st_irq[s];
        any |= st_irq[s];
      end
    if (underflow_min != underflow_max) any[IRQ_UNDERFLOW] = 1'b1;
    unsure = irq_unsure;
    if (saturation_irq_unsure) unsure[IRQ_SATURATION] = 1'b1;
    reg_read(A_IRQ_STATUS, data);

    // A clip launched during the read sets SATURATION in either order
    after = irq_all();
    if (after[IRQ_SATURATION] != all[IRQ_SATURATION]) unsure[IRQ_SATURATION] = 1'b1;
    if ((data[7:0] & ~(any ^ all) & ~unsure) != (all & ~(any ^ all) & ~unsure) || data[31:8] != 0)
      fail($sformatf("%s: IRQ_STATUS %s, expected %02x (unsure %02x)", what, hex32(data), all, (any ^ all) | unsure));
  endtask

  task automatic check_saturations(input string what);
    logic [31:0] data;
    longint low;
    low = saturation_min;
    reg_read(A_SATURATIONS, data);
    if (longint'(data) < low || longint'(data) > saturation_max || data[31:16] != 0)
      fail($sformatf("%s: SATURATIONS %0d, expected %0d to %0d", what, data, low, saturation_max));
  endtask

  task automatic check_underflows(input string what);
    logic [31:0] data;
    reg_read(A_UNDERFLOWS, data);
    if (longint'(data) < underflow_min || longint'(data) > underflow_max || data[31:16] != 0)
      fail($sformatf("%s: UNDERFLOWS %0d, expected %0d to %0d", what, data, underflow_min, underflow_max));
  endtask

  // Workload: sustained stream for the throughput, latency and power figures
  task automatic test_workload();
    real microseconds;
    power_on();
    load_beams(6);
    refold_now("first refold");
    stream_mode = 1;
    beam_low = 0;
    beam_high = 5;
    beam_change_percent = 25;
    strobe_gap_min = 24;
    strobe_gap_max = 120;
    reg_write(A_CTRL, 32'd1);
    wait_cycles(9000);
    $display("bench: refold with new corrections while the stream runs");
    reg_write(A_CORR + 16'd4, pack16(12000, -5000));
    reg_write(A_CORR + 16'd24, pack16(-8000, 9000));
    reg_write(A_COMMAND, CMD_REFOLD);
    wait_cycles(12000);
    $display("bench: second refold");
    reg_write(A_CORR + 16'd12, pack16(0, 16384));
    reg_write(A_COMMAND, CMD_REFOLD);
    wait_cycles(12000);
    wait_settled(2000, "workload");
    check_underflows("workload");
    check_irq_status("workload");
    stream_mode = 0;
    strobe_gap_min = 0;
    wait_cycles(20);
    microseconds = real'((last_accept_edge - first_accept_edge) * period_ps) * 1.0e-6;
    if (latency_seen != 9) fail($sformatf("latency %0d cycles, specified 9", latency_seen));
    if (accepted_count < 1000) fail("workload accepted too few samples");
    $display("bench: %0d samples accepted from edge %0d to %0d (%0.3f us), %0d swaps", accepted_count, first_accept_edge, last_accept_edge, microseconds, st_swaps[state_first()]);
    $display("FIGURE subcarrier_msps %0.2f", real'(accepted_count - 1) / microseconds);
    $display("FIGURE stream_start_ns %0.0f", real'(core_low_ps + (first_accept_edge - 1) * period_ps) * 0.001);
    $display("FIGURE stream_end_ns %0.0f", real'(core_low_ps + (last_accept_edge - 1) * period_ps) * 0.001);
  endtask

  // Beams, strobes and swaps
  task automatic schedule_beam(input longint at_edge, input int beam);
    beam_event_edge.push_back(at_edge);
    beam_event_value.push_back(8'(beam));
  endtask

  task automatic check_sample_beam(input longint accept_edge, input int beam, input int other, input string what);
    logic [255:0] words, words_other;
    int s;
    s = state_first();
    words = sample_words(accept_data[accept_edge % 32], st_bank[s][st_live[s]][beam]);
    words_other = sample_words(accept_data[accept_edge % 32], st_bank[s][st_live[s]][other]);
    if (words == words_other) fail($sformatf("%s: beams %0d and %0d give the same words", what, beam, other));
    for (int p = 0; p < 4; p++)
      if (hist_lane0[(accept_edge + 6 + p) % HIST] != words[32 * p +: 32] || hist_lane1[(accept_edge + 6 + p) % HIST] != words[32 * (4 + p) +: 32])
        fail($sformatf("%s: sample accepted at edge %0d does not use beam %0d", what, accept_edge, beam));
  endtask

  function automatic longint gcd(input longint a, input longint b);

    longint t;
    while (b != 0) begin
      t = a % b;
      a = b;
      b = t;
    end
    return a;
  endfunction

  task automatic test_beams();
    longint a, start, base [5], rise, low, high, repeat_ps, repeat_cycles, target_ps, strobe_first, strobe_last;
    longint swap_edge [5];
    longint swap_last;
    int previous_beam, s;
    logic [255:0] words_new, words_old;
    power_on();
    load_beams(8);
    refold_now("first refold");
    stream_mode = 1;
    stream_beam = 8'd0;
    beam_change_percent = 0;
    reg_write(A_CTRL, 32'd1);
    strobe_schedule.push_back(cycle + 20);
    wait_cycles(60);

    // Change TUSER 0 to 3 cycles count_before a strobe
    previous_beam = 0;
    for (int delta = 0; delta < 4; delta++) begin
      a = next_accept_edge(cycle + 24);
      schedule_beam(a, 2 * delta + 1);
      strobe_schedule.push_back(a + delta);
      wait_until(a + 4 + 12);
      if (delta == 0) check_sample_beam(a + 4, previous_beam, 1, "TUSER accepted at the strobe's own edge");
      else check_sample_beam(a + 4, 2 * delta + 1, previous_beam, $sformatf("TUSER %0d cycles before the strobe", delta));
      strobe_schedule.push_back(cycle + 10);
      wait_cycles(30);
      previous_beam = 2 * delta + 1;
      $display("bench: strobe %0d cycles after a TUSER change checked", delta);
    end

    // Strobe on the restart edge of a stopped stream
    // The first strobe comes before the refold ends, and the second, at the edge that accepts the first sample after the stop,
    // takes the swap. The beam stays the same, so only the bank tells the two strobes apart.
    reg_write(A_CORR + 16'd12, pack16(-11000, 6000));
    reg_write(A_COMMAND, CMD_REFOLD);
    wait_until(st_end_min[state_first()] - 60);
    a = next_accept_edge(cycle + 4);
    strobe_schedule.push_back(a + 1);
    stop_edge = a + 4;
    restart_edge = next_accept_edge(st_end_max[state_first()] + 8);
    strobe_schedule.push_back(restart_edge);
    wait_until(restart_edge + 24);
    s = state_first();
    words_new = sample_words(accept_data[(restart_edge + 4) % 32], st_bank[s][st_live[s]][previous_beam]);
    words_old = sample_words(accept_data[(restart_edge + 4) % 32], st_bank[s][!st_live[s]][previous_beam]);
    if (words_new == words_old) fail("bench: the refold left the words of the restart sample unchanged");
    for (int p = 0; p < 4; p++)
      if (hist_lane0[(restart_edge + 10 + p) % HIST] != words_new[32 * p +: 32] || hist_lane1[(restart_edge + 10 + p) % HIST] != words_new[32 * (4 + p) +: 32])
        fail("sample after a strobe at the stream's restart edge does not use the bank swapped in at that strobe");
    stop_edge = -1;
    restart_edge = -1;
    wait_settled(200, "swap at a strobe on the restart edge");
    $display("bench: strobe at the edge where the stream resumes checked");

    // Strobe in each slot with beam changes
    beam_low = 0;
    beam_high = 7;
    beam_change_percent = 50;
    for (int round = 0; round < 8; round++) begin
      a = next_accept_edge(cycle + 20);
      for (int j = 0; j < 4; j++) strobe_schedule.push_back(a + 13 * j);
      wait_cycles(80);
    end
    $display("bench: strobes in every slot with beam changes checked");

    // Swaps with the strobe in each slot
    strobe_gap_min = 7;
    strobe_gap_max = 7;
    for (int round = 0; round < 2; round++) begin
      reg_write(A_CORR + 16'(4 * (round + 1)), pack16(9000 + 1000 * round, -7000));
      reg_write(A_COMMAND, CMD_REFOLD);
      wait_settled(6000, "swap with strobes every 7 cycles");
    end
    strobe_gap_min = 0;
    $display("bench: swaps with strobes in every slot checked");

    // Refold ending 1 to 5 cycles count_before a strobe: identical refolds repeat when both clocks repeat
    repeat_ps = period_ps / gcd(period_ps, 10000) * 10000;
    repeat_cycles = repeat_ps / period_ps;
    if (repeat_cycles > 20000) begin
      $display("bench: note: period %0d ps does not repeat against apb_clk within 20000 cycles; refold-end sweep left out", period_ps);
    end else begin
      beam_change_percent = 30;
      start = (longint'($realtime * 1000.0) / 10000 + 200) * 10000 + apb_offset_ps;
      low = -100000;
      high = 100000;
      for (int k = 0; k < 5; k++) begin
        for (int j = 0; j < 8; j++) reg_write(A_CORR + 16'(4 * j), pack16(10000 + 900 * k + 300 * j, 3000 - 1700 * k + 500 * j));
        target_ps = start + k * repeat_ps;
        if (longint'($realtime * 1000.0) > target_ps - 5000) fail("bench: refold sweep start time already passed");
        #((real'(target_ps - 5000) - $realtime * 1000.0) * 0.001);
        reg_write(A_COMMAND, CMD_REFOLD);
        base[k] = apb_start_edge;
        if (debug) $display("bench: debug: refold %0d command from edge %0d to %0d, end window %0d to %0d", k, apb_start_edge,
                            apb_end_edge, st_end_min[state_first()], st_end_max[state_first()]);
        if (k > 0 && base[k] - base[0] != k * repeat_cycles) fail("bench: refold commands not at the same clock phase");
        if (k == 0) begin
          strobe_first = st_end_min[state_first()] - base[0] - 12;
          strobe_last = st_end_max[state_first()] - base[0] + 12;
        end
        for (longint offset = strobe_first + k; offset <= strobe_last + k; offset += 5) strobe_schedule.push_back(base[k] + offset);
        wait_settled(6000, "refold end sweep");
        swap_edge[k] = st_last_swap[state_first()] - base[k];
        swap_last = st_last_swap_max[state_first()] - base[k];
        if (swap_edge[k] - 5 > low) low = swap_edge[k] - 5;
        if (swap_last - 1 < high) high = swap_last - 1;
        if (swap_last == swap_edge[k]) $display("bench: refold %0d swapped at the strobe %0d cycles after its command", k, swap_edge[k]);
        else $display("bench: refold %0d swapped at a strobe %0d to %0d cycles after its command", k, swap_edge[k], swap_last);
        if (low > high) fail("swap times of identical refolds are not consistent with one refold end");
      end
      $display("bench: identical refolds end %0d to %0d cycles after the command", low, high);
      if (low == high)
        for (int k = 0; k < 5; k++)
          $display("bench: refold %0d: swap at the strobe %0d cycles after the refold end%s", k, swap_edge[k] - low,
                   swap_edge[k] - low == 5 ? ", the strobe at the refold end's own edge waited" : "");
    end
    wait_settled(6000, "beams");
    check_irq_status("beams");
  endtask

  // Strobe, an empty slot, then a strobe at the next sample
  // The sample accepted at the second strobe's edge is the first one after the first strobe, so it takes the first strobe's beam.
  task automatic test_strobe_gap();
    longint a;
    int beam, previous_beam;
    power_on();
    load_beams(8);
    refold_now("first refold");
    stream_mode = 1;
    stream_beam = 8'd0;
    beam_change_percent = 0;
    reg_write(A_CTRL, 32'd1);
    strobe_schedule.push_back(cycle + 20);
    wait_cycles(60);
    previous_beam = 0;

    for (int variant = 0; variant < 2; variant++) begin
      // Refold ahead of the second case, so that its first strobe also swaps the banks
      if (variant == 1) begin
        reg_write(A_CORR + 16'd4, pack16(9000, -7000));
        reg_write(A_COMMAND, CMD_REFOLD);
        wait_until(st_end_max[state_first()] + 8);
      end

      // Schedule the beam change, both strobes and the empty slot
      beam = 3 + variant;
      a = next_accept_edge(cycle + 24);
      schedule_beam(a, beam);
      strobe_schedule.push_back(a + 1);
      strobe_schedule.push_back(a + 8);
      hole_edge = a + 4;
      $display("bench: TUSER %0d at edge %0d, strobes at edges %0d and %0d, no sample at edge %0d", beam, a, a + 1, a + 8, a + 4);
      wait_until(a + 8 + 20);
      hole_edge = -1;

      // Confirm the case
      if (accept_edge_ring[a % 32] != a || accept_beam[a % 32] != 8'(beam) || accept_edge_ring[(a + 4) % 32] == a + 4 ||
          accept_edge_ring[(a + 8) % 32] != a + 8 || last_strobe_edge != a + 8)
        fail($sformatf("bench: strobe gap case at edge %0d not set up as intended", a));
      if (variant == 1 && st_last_swap[state_first()] != a + 1)
        fail($sformatf("bench: the refold did not swap at the strobe at edge %0d", a + 1));

      // Check both samples after the first strobe
      check_sample_beam(a + 8, beam, previous_beam, "first sample after a strobe, accepted at the next strobe's edge");
      check_sample_beam(a + 12, beam, previous_beam, "sample after the second strobe");
      strobe_schedule.push_back(cycle + 10);
      wait_cycles(40);
      previous_beam = beam;
      if (variant == 0) $display("bench: strobe, empty slot and strobe at the next sample checked");
      else $display("bench: strobe, empty slot and strobe at the next sample checked with a swap at the first strobe");
    end
    wait_settled(200, "strobe gap");
    check_underflows("strobe gap");
    check_irq_status("strobe gap");
  endtask

  // Calibration loop at four loop phases
  function automatic longint distance(input logic [31:0] a, input longint ai, input longint aq);

    longint di, dq;
    di = hi_part(a, 16) - ai;
    dq = lo_part(a, 16) - aq;
    return (di < 0 ? -di : di) + (dq < 0 ? -dq : dq);
  endfunction

  task automatic start_calibrated_stream(input logic [7:0] mask, input int beams, input int pilot_words = 512);
    power_on();
    load_beams(beams);
    fill_pilot(pilot_words);
    refold_now("first refold");
    for (int k = 0; k < 8; k++) gain[k] = gain_at(0, UNIT);
    setup_calibration(mask);
    stream_mode = 1;
    beam_low = 0;
    beam_high = beams - 1;
    beam_change_percent = 20;
    strobe_gap_min = 24;
    strobe_gap_max = 120;
    reg_write(A_CTRL, 32'd3);
    wait_cycles(200);
  endtask

  task automatic test_calibration();
    int degrees [4] = '{0, 90, 180, 270};
    logic [31:0] e_before [4];
    longint predicted_i, predicted_q, error;
    int lag, lag_aligned, saved_delay;
    longint floor_size, response_q;
    logic [31:0] saved_correction;
    start_calibrated_stream(8'h0F, 4);
    for (int k = 0; k < 4; k++) gain[k] = gain_at(degrees[k], UNIT);

    // First update of each subcarrier takes the full step
    for (int k = 0; k < 4; k++) begin
      run_burst($sformatf("first burst, loop phase %0d", degrees[k]));
      check_burst_result("first burst", lag);
      if (cal_result_k != k || !cal_result_update) fail("first round did not update subcarriers 0 to 3 in order");
    end
    for (int k = 0; k < 4; k++) begin
      run_burst($sformatf("second burst, loop phase %0d", degrees[k]));
      check_burst_result("second burst", lag);
      error = distance(cal_result_e, UNIT, 0);
      $display("bench: loop phase %0d: e after the first update %s, %0d from 1.0", degrees[k], hex32(cal_result_e), error);
      if (error > 64) fail($sformatf("loop phase %0d: the first update did not bring e to 1", degrees[k]));
    end

    // Turn each loop by its phase again and watch e - 1 shrink by 1 - 2^-MU
    for (int k = 0; k < 4; k++) gain[k] = gain_product(gain[k], gain_at(degrees[k], 12288));
    for (int k = 0; k < 4; k++) begin
      run_burst($sformatf("turned burst, loop phase %0d", degrees[k]));
      check_burst_result("turned burst", lag);
      e_before[k] = cal_result_e;
    end
    for (int k = 0; k < 4; k++) begin
      run_burst($sformatf("converging burst, loop phase %0d", degrees[k]));
      check_burst_result("converging burst", lag);
      predicted_i = UNIT + ((hi_part(e_before[k], 16) - UNIT) * ((longint'(1) <<< MU) - 1)) / (longint'(1) <<< MU);
      predicted_q = (lo_part(e_before[k], 16) * ((longint'(1) <<< MU) - 1)) / (longint'(1) <<< MU);
      error = distance(cal_result_e, predicted_i, predicted_q);
      $display("bench: loop phase %0d: e %s then %s, %0d from (e - 1)(1 - 2^-%0d) + 1", degrees[k], hex32(e_before[k]),
               hex32(cal_result_e), error, MU);
      if (error > 64) fail($sformatf("loop phase %0d: e - 1 did not shrink by 1 - 2^-MU", degrees[k]));
    end
    lag_aligned = lag;

    // Loopback one cycle shorter and longer than the lag on group 1 subcarriers: same response, lag offset -1 and +1
    reg_write(A_CAL_MASK, 32'h30);
    saved_delay = loop_delay;
    loop_delay = saved_delay - 1 - lag_aligned;
    run_burst("true lag L - 1");
    check_burst_result("true lag L - 1", lag);
    if (lag != -1) fail($sformatf("true lag L - 1: CAL_RESULT lag offset %0d", lag));
    loop_delay = saved_delay + 1 - lag_aligned;
    run_burst("true lag L + 1");
    check_burst_result("true lag L + 1", lag);
    if (lag != 1) fail($sformatf("true lag L + 1: CAL_RESULT lag offset %0d", lag));
    loop_delay = saved_delay;
    $display("bench: lag offsets -1 and +1 found with the exact response");

    // Correlation below the floor makes no update and moves on
    reg_write(A_CAL_FLOOR, 32'h1_FFFF);
    run_burst("below the floor");
    check_burst_result("below the floor", lag);
    if (cal_result_update || cal_result_k != 4) fail("burst below the floor updated or ran on the wrong subcarrier");
    reg_write(A_CAL_FLOOR, FLOOR);
    reg_check(A_STATUS, {8'h0, 8'h3F, 5'd0, 3'd5, 8'd0}, 32'h00FF_0700, "STATUS after calibration");

    // Response on the floor
    // The Q part of e is kept above 512, so that the middle bits of |e_i| + |e_q| decide the floor test.
    reg_write(A_CAL_MASK, 32'h10);
    reg_write(A_CAL_FLOOR, 32'h1_FFFF);
    gain[4] = pack16(UNIT, 700);
    run_burst("response for the floor");
    check_burst_result("response for the floor", lag);
    floor_size = distance(cal_result_e, 0, 0);
    response_q = lo_part(cal_result_e, 16);
    if (((response_q < 0 ? -response_q : response_q) & 512) == 0) fail("bench: |e_q| of the floor burst has bit 9 clear");
    reg_write(A_CAL_FLOOR, 32'(floor_size));
    run_burst("response equal to the floor");
    check_burst_result("response equal to the floor", lag);
    if (!cal_result_update) fail("response equal to the floor made no update");
    $display("bench: response %s on a floor of %0d updated", hex32(cal_result_e), floor_size);

    // Burst with no loopback
    // Every lag sum is 0, so the three-way tie must go to offset 0, and e = 0 must make no update with the floor at 0.
    // A correction near 2 + 2j drives the pilot words into saturation both ways.
    saved_correction = corr[4];
    reg_write(A_CORR + 16'd16, pack16(32767, 32767));
    gain[4] = 32'd0;
    reg_write(A_CAL_FLOOR, 32'd0);
    run_burst("no loopback");
    check_burst_result("no loopback", lag);
    if (cal_result_update || cal_result_e != 32'd0) fail("burst with no loopback updated or found a response");
    if (lag != 0) fail($sformatf("no loopback: lag offset %0d chosen on a three-way tie, expected 0", lag));
    reg_write(A_CORR + 16'd16, saved_correction);
    reg_write(A_CAL_FLOOR, FLOOR);

    // Weak loopback at 45 degrees
    // The estimate c / e is near 3.5 - 3.5j, so both of its parts saturate.
    gain[4] = pack16(1500, 1500);
    saved_correction = corr[4];
    run_burst("weak loopback");
    check_burst_result("weak loopback", lag);
    if (!cal_result_update) fail("burst with a weak loopback made no update");
    if (divide(saved_correction, cal_result_e) != pack16(32767, -32768)) fail("bench: the estimate of the weak loopback burst does not saturate");
    gain[4] = gain_at(0, UNIT);
    reg_check(A_STATUS, {8'h0, 8'h3F, 5'd0, 3'd4, 8'd0}, 32'h00FF_0700, "STATUS after the floor bursts");
    wait_settled(12000, "calibration");
    check_irq_status("calibration");
  endtask

  // Guard in every slot, underflow counting
  task automatic test_guard();
    longint a, g;
    int aborts;
    start_calibrated_stream(8'h30, 2, 64);
    reg_write(A_UNDERFLOWS, 32'd0);

    // Guard rising in every slot while the stream runs, then falling after the pilot has started
    strobe_gap_min = 0;
    for (int j = 0; j < 4; j++) begin
      g = next_accept_edge(cycle + 40) + j;
      guard_rise_at = g;
      guard_fall_at = g + 700;
      wait_until(g + 720);
      wait_burst_idle(200, "guard in every slot");
      if (bursts_aborted != j + 1) fail("burst with an early guard fall was not aborted");
      $display("bench: guard rising %0d cycles after slot 0 checked", j);
    end
    reg_check(A_CAL_ABORTS, 32'd4, 32'hFFFF_FFFF, "CAL_ABORTS after four short guards");
    check_underflows("bursts");

    // Uplink gap: samples stop after a strobe, the guard comes while no sample is in flight
    strobe_gap_min = 40;
    strobe_gap_max = 80;
    wait_settled(12000, "guard");
    strobe_gap_min = 0;
    wait_cycles(100);
    a = next_accept_edge(cycle + 40);
    stop_edge = a + 4;
    strobe_schedule.push_back(a + 2);
    wait_until(a + 200);
    guard_rise_at = cycle + 7;
    guard_fall_at = cycle + 7 + 600;
    wait_until(cycle + 700);
    wait_burst_idle(200, "guard in an uplink gap");
    wait_cycles(300);
    stop_edge = -1;
    strobe_schedule.push_back(cycle + 9);
    wait_cycles(100);
    check_underflows("uplink gap");

    // Disabled stream
    reg_write(A_CTRL, 32'd2);
    wait_cycles(300);
    reg_write(A_CTRL, 32'd3);
    strobe_schedule.push_back(cycle + 9);
    wait_cycles(100);
    check_underflows("disabled stream");
    if (underflow_max != 0) fail("bench: underflow expected before the real underrun");

    // One real underrun inside a symbol
    hole_edge = next_accept_edge(cycle + 40);
    wait_until(hole_edge + 40);
    if (underflow_min != 1 || underflow_max != 1) fail("bench: the underrun was not modelled as one underflow");
    check_underflows("one underrun");
    check_irq_status("one underrun");
    reg_write(A_IRQ_STATUS, 32'h7F);
    reg_write(A_UNDERFLOWS, 32'd0);
    check_underflows("cleared");
    strobe_gap_min = 40;
    strobe_gap_max = 80;
    wait_settled(12000, "guard");
    check_irq_status("guard");

    guard_aborts();
    rx_reset_aborts();
  endtask

  function automatic int slot_of(input longint at_edge);
    return int'(((at_edge - grid - 1) % 4 + 4) % 4);
  endfunction

  // First edge after a given one that ends a slot 0 with TREADY high
  function automatic longint tready_back(input longint after);
    for (longint e = after + 1; e <= cycle; e++)
      if (is_accept_edge(e) && hist_tready[e % HIST]) return e;
    return -1;
  endfunction

  // Guard high for one to four edges, rising in each slot, long before the pilot
  task automatic guard_aborts();
    longint g, back;
    int failed, misses_before, aborted_before;
    reg_write(A_CAL_MASK, 32'd1);
    failed = 0;
    tally = 1'b1;
    for (int length = 1; length <= 4; length++)
      for (int j = 0; j < 4; j++) begin
        misses_before = tally_misses;
        aborted_before = bursts_aborted;
        g = next_accept_edge(cycle + 40) + j;
        guard_rise_at = g;
        guard_fall_at = g + length;
        wait_until(g + length + 12);
        back = tready_back(g + length);
        $display("bench: guard high at edges %0d to %0d (slot %0d starts at %0d): TREADY back at edge %0d, expected %0d", g,
                 g + length - 1, slot_of(g), g, back, cal_resume_min);
        if (bursts_aborted != aborted_before + 1) miss($sformatf("guard high for %0d edges from edge %0d aborted no burst", length, g));
        if (cal_state != 0) miss($sformatf("stream not back by edge %0d after the guard fell at edge %0d", cycle, g + length));
        if (tally_misses > misses_before) failed++;
      end
    tally = 1'b0;
    $display("bench: 16 guard pulses aborted their bursts, %0d left the stream out of the first frame after the abort", failed);
    if (failed > 0) fail($sformatf("%0d of 16 aborted bursts kept TREADY low in the first frame after the guard fell", failed));
    reg_check(A_CAL_ABORTS, 32'(abort_count), 32'hFFFF_FFFF, "CAL_ABORTS after the guard pulses");
  endtask

  // RX reset early in a burst, falling in each slot at four phases of core_clk
  // The core takes an RX reset within five edges, so the stream may come back in either of two frames.
  task automatic rx_reset_aborts();
    longint g, back;
    int failed, misses_before, aborted_before;
    failed = 0;
    tally = 1'b1;
    for (int j = 0; j < 4; j++)
      for (int phase = 0; phase < 4; phase++) begin
        misses_before = tally_misses;
        aborted_before = bursts_aborted;
        g = next_accept_edge(cycle + 40) + j;
        guard_rise_at = g;
        guard_fall_at = g + 60;
        wait_until(g + 1);
        #(0.05 + real'(phase * period_ps) * 0.00025);
        rx_reset_pulse(RX_RESET_NS);
        wait_until(g + 80);
        back = tready_back(g + 1);
        $display("bench: RX reset first sampled at edge %0d (slot %0d starts there): TREADY back at edge %0d, allowed %0d to %0d",
                 cal_abort_edge, slot_of(cal_abort_edge), back, cal_resume_min, cal_resume_max);
        if (bursts_aborted != aborted_before + 1) miss($sformatf("RX reset after the guard at edge %0d aborted no burst", g));
        if (cal_state != 0) miss($sformatf("stream not back by edge %0d after the RX reset", cycle));
        if (tally_misses > misses_before) failed++;
      end
    tally = 1'b0;
    $display("bench: 16 RX resets aborted their bursts, %0d left the stream out after the frame allowed", failed);
    if (failed > 0) fail($sformatf("%0d of 16 bursts aborted by an RX reset kept TREADY low too long", failed));
    reg_check(A_CAL_ABORTS, 32'(abort_count), 32'hFFFF_FFFF, "CAL_ABORTS after the RX resets");
  endtask

  // RX clock phase sweep
  task automatic rx_reset_pulse(input real length_ns);
    rx_rst_n = 1'b0;
    #(length_ns);
    rx_rst_n = 1'b1;
  endtask

  task automatic test_rx_phase();
    int lags [8];
    int lag, changes, saved_delay;
    logic [31:0] data;
    for (int i = 0; i < 8; i++) begin
      rx_rst_n = 1'b0;
      rx_shift_ps = (i == 0) ? 0 : period_ps / 8;
      #10.3;
      rx_phase_ps = (157 + i * (period_ps / 8)) % period_ps;
      rx_rst_n = 1'b1;
      wait_cycles(200);
      run_burst($sformatf("rx_clk phase %0d ps", rx_phase_ps));
      check_burst_result("phase sweep", lag);
      lags[i] = lag;
      $display("bench: rx_clk %0d ps after core_clk: lag offset %0d, e %s", rx_phase_ps, lag, hex32(cal_result_e));

      // Lengthen the loopback by one cycle, and shorten it where the lag search has room
      saved_delay = loop_delay;
      loop_delay = saved_delay + 1;
      run_burst($sformatf("loopback one cycle longer at rx_clk phase %0d ps", rx_phase_ps));
      check_burst_result("loopback one cycle longer", lag);
      if (lag != lags[i] + 1 || lag > 1)
        fail($sformatf("loopback one cycle longer at rx_clk phase step %0d: lag offset %0d, expected %0d", i, lag, lags[i] + 1));
      if (lags[i] == 0) begin
        loop_delay = saved_delay - 1;
        run_burst($sformatf("loopback one cycle shorter at rx_clk phase %0d ps", rx_phase_ps));
        check_burst_result("loopback one cycle shorter", lag);
        if (lag != -1) fail($sformatf("loopback one cycle shorter at rx_clk phase step %0d: lag offset %0d, expected -1", i, lag));
      end
      loop_delay = saved_delay;
    end
    changes = 0;
    for (int i = 0; i < 8; i++) begin
      // CAL_LAG is the loopback delay to the RX pins plus 5, so a pin-to-correlator delay of 4 or 5 cycles gives -1 or 0
      if (lags[i] != -1 && lags[i] != 0)
        fail($sformatf("lag offset %0d at rx_clk phase step %0d with CAL_LAG = loopback delay + 5; expected -1 or 0", lags[i], i));
      if (lags[i] != lags[(i + 1) % 8]) changes++;
      if (lags[i] - lags[(i + 1) % 8] > 1 || lags[(i + 1) % 8] - lags[i] > 1) fail("lag offset jumps by two between neighbouring phases");
    end
    if (changes > 2) fail($sformatf("lag offset changes %0d times over one rx_clk period", changes));

    // Same phase again: the lag stays
    rx_reset_pulse(RX_RESET_NS);
    wait_cycles(200);
    run_burst("repeat at the last phase");
    check_burst_result("repeat at the last phase", lag);
    if (lag != lags[7]) fail("lag offset changed at the same rx_clk phase");

    // FIFO error outside and inside a burst
    reg_write(A_RX_ERRORS, 32'd0);
    irq_unsure[IRQ_RX_FIFO_ERROR] = 1'b1;
    rx_clock_hold = 1'b1;
    #(real'(period_ps) * 0.004);
    rx_clock_hold = 1'b0;
    wait_cycles(100);
    reg_read(A_RX_ERRORS, data);
    if (data == 0 || data[31:16] != 0) fail($sformatf("RX_ERRORS %s after rx_clk stopped for four cycles", hex32(data)));
    reg_read(A_IRQ_STATUS, data);
    if (!data[IRQ_RX_FIFO_ERROR]) fail("IRQ_STATUS.RX_FIFO_ERROR not set");
    reg_write(A_RX_ERRORS, 32'h1234);
    reg_check(A_RX_ERRORS, 32'd0, 32'hFFFF_FFFF, "RX_ERRORS after a write");
    rx_reset_pulse(RX_RESET_NS);
    wait_cycles(200);
    guard_rise_at = cycle + 20;
    guard_fall_at = cycle + 20 + guard_length;
    while (cal_state != 2) @(edge_done);
    wait_cycles(2000);
    rx_clock_hold = 1'b1;
    rx_fault = 1'b1;
    #(real'(period_ps) * 0.004);
    rx_clock_hold = 1'b0;
    wait_cycles(4);
    rx_fault = 1'b0;
    wait_until(guard_fall_at + 4);
    wait_burst_idle(200, "FIFO error in a burst");
    reg_check(A_CAL_ABORTS, 32'd1, 32'hFFFF_FFFF, "CAL_ABORTS after a FIFO error in a burst");
    rx_reset_pulse(RX_RESET_NS);
    wait_cycles(200);
    run_burst("after the FIFO error");
    check_burst_result("after the FIFO error", lag);
  endtask

  task automatic test_rx();
    start_calibrated_stream(8'h01, 2);
    test_rx_phase();
    test_rx_reset();
  endtask

  // RX and core resets alone, mid-stream and mid-burst
  task automatic wait_rx_phase(input longint offset_ps);
    @(posedge rx_clk);
    #(real'(offset_ps) * 0.001);
  endtask

  task automatic reconfigure_after_core_reset(input logic [7:0] mask, input int beams);
    while (core_phase != 0) @(edge_done);
    repeat (6) @(posedge apb_clk);
    refold_now("refold after core reset");
    setup_calibration(mask);
    beam_high = beams - 1;
    reg_write(A_CTRL, 32'd3);
    wait_cycles(200);
  endtask

  task automatic test_rx_reset();
    int lag;
    logic [31:0] corr_before;
    reg_write(A_CAL_ABORTS, 32'd0);

    // RX reset alone in mid-stream, at four points of a pointer transfer
    for (int i = 0; i < 4; i++) begin
      wait_rx_phase(37 + i * (period_ps / 4));
      rx_reset_pulse(RX_RESET_NS);
      wait_cycles(300);
      run_burst($sformatf("burst after a mid-stream RX reset %0d", i));
      check_burst_result("after a mid-stream RX reset", lag);
    end
    $display("bench: RX resets in mid-stream checked");

    // RX reset alone in mid-burst
    for (int i = 0; i < 4; i++) begin
      corr_before = corr[0];
      wait_settled(12000, "before a mid-burst RX reset");
      guard_rise_at = cycle + 20;
      guard_fall_at = cycle + 20 + 5000;
      while (cal_state != 2) @(edge_done);
      wait_cycles(2500 + 37 * i);
      wait_rx_phase(91 + i * (period_ps / 4));
      rx_reset_pulse(RX_RESET_NS);
      wait_until(guard_fall_at + 4);
      wait_burst_idle(200, "mid-burst RX reset");
      reg_check(A_CAL_ABORTS, i + 1, 32'hFFFF_FFFF, "CAL_ABORTS after a mid-burst RX reset");
      reg_check(A_CORR, corr_before, 32'hFFFF_FFFF, "CORR[0] after an aborted burst");
      wait_cycles(100);
      run_burst($sformatf("burst after a mid-burst RX reset %0d", i));
      check_burst_result("after a mid-burst RX reset", lag);
    end
    $display("bench: RX resets in mid-burst checked");

    // Core reset alone in mid-stream and mid-burst
    for (int i = 0; i < 4; i++) begin
      wait_settled(12000, "before a core reset");
      if (i >= 2) begin
        guard_rise_at = cycle + 20;
        guard_fall_at = cycle + 20 + 5000;
        while (cal_state != 2) @(edge_done);
        wait_cycles(3000);
      end else begin
        wait_cycles(500);
      end
      wait_rx_phase(53 + i * (period_ps / 4));
      core_rst_n = 1'b0;
      #(CORE_RESET_NS);
      core_rst_n = 1'b1;
      if (i >= 2) wait_until(guard_fall_at + 4);
      reconfigure_after_core_reset(8'h01, 2);
      reg_check(A_CAL_ABORTS, 32'd0, 32'hFFFF_FFFF, "CAL_ABORTS after a core reset");
      run_burst($sformatf("burst after core reset %0d", i));
      check_burst_result("after a core reset", lag);
    end
    $display("bench: core resets in mid-stream and mid-burst checked");
    wait_settled(12000, "rx reset");
    check_irq_status("rx reset");
  endtask

  // APB and core resets during a row commit, a register write and a refold command
  logic [15:0] probe_weight [6] = '{16'd0, 16'd3, 16'd6, 16'd8, 16'd11, 16'd14};

  task automatic apb_read_retry(input logic [15:0] address, output logic [31:0] data, output bit first_error);
    bit error, done;
    first_error = 1'b0;
    for (int t = 0; t < 20; t++) begin
      apb_access(1'b0, address, 32'd0, data, error, done);
      if (t == 0) first_error = error;
      if (!error) return;
    end
    fail($sformatf("reads of %04x keep failing after a core reset", address));
  endtask

  task automatic reset_during(input int which, input real delay_ns);
    #(delay_ns);
    if (which == 0) begin
      apb_rst_n = 1'b0;
      apb_abandon = 1'b1;
    end else begin
      core_rst_n = 1'b0;
    end
    #(which == 0 ? APB_RESET_NS : CORE_RESET_NS);
    apb_rst_n = 1'b1;
    core_rst_n = 1'b1;
  endtask

  task automatic test_apb_reset();
    logic [31:0] data, value_old, value_new;
    logic [23:0] weight_new [6];
    logic [23:0] weight_seen [6];
    bit error, done, first_error, is_new, is_old, is_zero, done_command, error_command;
    logic [383:0] row_new;
    real access_start, reset_time, done_time;
    longint span, edge_number;
    int trials, performed_with_error, completed, late, misses_before;
    power_on();
    write_row(9, random_row());
    trials = 0;
    performed_with_error = 0;

    // Measure an undisturbed access in core cycles
    reg_write(A_CAL_MASK, 32'h11);
    span = apb_end_edge - apb_start_edge + 24;
    $display("bench: an access takes %0d core cycles; resets swept over %0d", apb_end_edge - apb_start_edge, span);

    tally = 1'b1;
    late = 0;
    for (int command = 0; command < 3; command++)
      for (int which = 0; which < 2; which++)
        for (longint offset = 0; offset < span; offset += (command == 1 ? 2 : 1)) begin
          trials++;
          misses_before = tally_misses;
          // Prepare the command
          if (command == 0) begin
            value_old = 32'h11 + 32'(offset & 8'h3F);
            value_new = ~value_old & 32'hFF;
            reg_write(A_CAL_MASK, value_old);
          end else if (command == 1) begin
            reg_write(A_ROW, 32'd9);
            for (int j = 0; j < 6; j++) begin
              weight_new[j] = 24'($urandom) | 24'h1;
              reg_write(A_STAGE + 16'(4 * probe_weight[j]), {8'd0, weight_new[j]});
            end
          end

          for (int n = 0; n < 16; n++) row_new[24 * n +: 24] = stage[n];

          // Start the access at an APB at_edge and assert one reset a number of core cycles into it
          @(posedge apb_clk);
          access_start = $realtime;
          fork
            begin
              if (command == 0) apb_access(1'b1, A_CAL_MASK, value_new, data, error, done, 1'b1);
              else if (command == 1) apb_access(1'b1, A_COMMAND, CMD_ROW_COMMIT, data, error, done, 1'b1);
              else apb_access(1'b1, A_COMMAND, CMD_REFOLD, data, error, done, 1'b1);
              done_time = apb_done_time;
            end
            reset_during(which, 1.0 + real'(offset) * real'(period_ps) * 0.001 + 0.137);
          join
          reset_time = access_start + 1.0 + real'(offset) * real'(period_ps) * 0.001 + 0.137;
          done_command = done;
          error_command = error;
          apb_abandon = 1'b0;
          if (which == 1) model_core_reset_pending();

          // Access in the first cycle after the reset ends
          if (which == 0) begin
            apb_access(1'b0, command == 0 ? A_CAL_MASK : A_STATUS, 32'd0, data, error, done, 1'b1);
            if (error) fail($sformatf("first access after an APB reset failed (offset %0d)", offset));
          end else begin
            edge_number = registered_edge(reset_time, done_time);
            if (done && !error && edge_number >= 3)
              miss($sformatf("access to %04x completed without PSLVERR at apb_clk edge %0d after core_rst_n fell (offset %0d)",
                             command == 0 ? A_CAL_MASK : A_COMMAND, edge_number, offset));
            apb_access(1'b0, A_CTRL, 32'd0, data, first_error, done, 1'b1);
            if (!first_error && data != 32'd0) fail("CTRL not reset in the first access after a core reset");
            apb_read_retry(A_CTRL, data, first_error);
          end

          // Outcome of the interrupted command
          if (command == 0) begin
            reg_read(A_CAL_MASK, data);
            if (which == 0 && data != value_old && data != value_new)
              fail($sformatf("register write interrupted by an APB reset left %s", hex32(data)));
            if (which == 1 && data != 32'd0)
              fail($sformatf("register write interrupted by a core reset left %s", hex32(data)));
            if (which == 0) cal_mask = data[7:0];
          end else if (command == 1) begin
            if (which == 1)
              for (int j = 0; j < 6; j++) reg_check(A_STAGE + 16'(4 * probe_weight[j]), 32'd0, 32'hFFFF_FFFF, "staging buffer after a core reset");
            reg_write(A_ROW, 32'd9);
            apb_access(1'b1, A_COMMAND, CMD_ROW_FETCH, data, error, done);
            if (error) fail("row fetch failed");
            is_new = 1'b1;
            is_old = 1'b1;
            is_zero = 1'b1;
            for (int j = 0; j < 6; j++) begin
              reg_read(A_STAGE + 16'(4 * probe_weight[j]), data);
              weight_seen[j] = data[23:0];
              if (data[23:0] != row_new[24 * probe_weight[j] +: 24]) is_new = 1'b0;
              if (data[23:0] != codebook[9][24 * probe_weight[j] +: 24]) is_old = 1'b0;
              if (data[23:0] != 24'd0) is_zero = 1'b0;
            end
            if (is_zero && !is_old)
              fail($sformatf("row commit interrupted by a reset (offset %0d) wrote the zeros of the cleared staging buffer", offset));
            else if (!is_new && !is_old) fail($sformatf("row commit interrupted by a reset (offset %0d) wrote part of the row", offset));
            if (which == 1 && done_command && !error_command && !is_new) fail("row commit that completed without PSLVERR was lost");
            if (which == 1 && done_command && error_command && is_new) performed_with_error++;

            // Load other weights without a commit and check that the row keeps its outcome
            for (int j = 0; j < 6; j++) reg_write(A_STAGE + 16'(4 * probe_weight[j]), {8'd0, ~weight_seen[j]});
            apb_access(1'b1, A_COMMAND, CMD_ROW_FETCH, data, error, done);
            if (error) fail("row fetch failed");
            for (int j = 0; j < 6; j++) begin
              reg_read(A_STAGE + 16'(4 * probe_weight[j]), data);
              if (data[23:0] != weight_seen[j])
                fail($sformatf("row commit interrupted by a reset (offset %0d) was performed again later", offset));
            end
            if (is_new) codebook[9] = row_new;
            for (int n = 0; n < 16; n++) stage[n] = codebook[9][24 * n +: 24];
          end else begin
            reg_read(A_STATUS, data);
            if (data[4]) fail($sformatf("refold command replayed after a reset (offset %0d)", offset));
            if (which == 1 && data[2]) fail($sformatf("refold running after a core reset (offset %0d)", offset));
            wait_cycles(40);
            reg_read(A_STATUS, data);
            if (data[4] || (which == 1 && data[2])) fail($sformatf("refold started late after a reset (offset %0d)", offset));
            if (data[2]) begin
              // Clear a performed refold with a core reset
              core_rst_n = 1'b0;
              #(CORE_RESET_NS);
              core_rst_n = 1'b1;
              model_core_reset_pending();
              apb_read_retry(A_CTRL, data, first_error);
            end
          end
          if (tally_misses > misses_before) late++;
        end
    tally = 1'b0;
    $display("bench: %0d interrupted accesses checked, %0d row commits performed although they completed with PSLVERR", trials,
             performed_with_error);
    $display("bench: %0d of %0d interrupted accesses broke the core reset rules", late, trials);
    if (late > 0) fail($sformatf("%0d of %0d accesses interrupted by a reset broke the core reset rules", late, trials));

    // Core reset near the acknowledge of a row commit
    // A commit that completes without PSLVERR must have written its row.
    completed = 0;
    late = 0;
    tally = 1'b1;
    for (int trial = 0; trial < 16; trial++) begin
      misses_before = tally_misses;
      reg_write(A_ROW, 32'd9);
      for (int j = 0; j < 2; j++) reg_write(A_STAGE + 16'(4 * probe_weight[j]), {8'd0, 24'($urandom) | 24'h1});
      for (int n = 0; n < 16; n++) row_new[24 * n +: 24] = stage[n];
      @(posedge apb_clk);
      access_start = $realtime;
      fork
        apb_access(1'b1, A_COMMAND, CMD_ROW_COMMIT, data, error, done, 1'b1);
        reset_during(1, 24.0 + 0.7 * real'(trial));
      join
      done_command = done;
      error_command = error;
      edge_number = registered_edge(access_start + 24.0 + 0.7 * real'(trial), apb_done_time);
      if (done && !error && edge_number >= 3)
        miss($sformatf("row commit completed without PSLVERR at apb_clk edge %0d after core_rst_n fell (reset %0.1f ns into the access)",
                       edge_number, 24.0 + 0.7 * real'(trial)));
      model_core_reset_pending();
      apb_read_retry(A_CTRL, data, first_error);
      reg_write(A_ROW, 32'd9);
      apb_access(1'b1, A_COMMAND, CMD_ROW_FETCH, data, error, done);
      if (error) fail("row fetch failed");
      is_new = 1'b1;
      is_old = 1'b1;
      for (int j = 0; j < 2; j++) begin
        reg_read(A_STAGE + 16'(4 * probe_weight[j]), data);
        if (data[23:0] != row_new[24 * probe_weight[j] +: 24]) is_new = 1'b0;
        if (data[23:0] != codebook[9][24 * probe_weight[j] +: 24]) is_old = 1'b0;
      end
      if (!is_new && !is_old) fail("row commit interrupted by a core reset wrote part of the row");
      if (done_command && !error_command) begin
        completed++;
        if (!is_new) fail($sformatf("row commit completed without PSLVERR before its row was written (reset %0.1f ns into the access)",
                                    24.0 + 0.7 * real'(trial)));
      end
      if (is_new) codebook[9] = row_new;
      for (int n = 0; n < 16; n++) stage[n] = codebook[9][24 * n +: 24];
      if (tally_misses > misses_before) late++;
    end
    tally = 1'b0;
    $display("bench: 16 row commits with a core reset near their acknowledge, %0d completed without PSLVERR, %0d broke the core reset rules",
             completed, late);
    if (late > 0) fail($sformatf("%0d of 16 row commits with a core reset near their acknowledge broke the core reset rules", late));

    apb_reset_reads();
    apb_long_core_reset();
  endtask

  // Reads of ID and of a written register with a 40 ns core reset falling from 38 ns before PSEL to after the access.
  // Only a read registered at the first or second apb_clk edge after the fall may complete without PSLVERR, and it
  // returns the value from before the reset.
  task automatic apb_reset_reads();
    logic [15:0] address;
    logic [31:0] expected, data, scratch;
    bit error, done, first_error, started_in_reset;
    real offset, fall_time, rise_time, select_time;
    longint after_fall, after_rise;
    int failed, total, good, misses_before;
    failed = 0;
    total = 0;
    good = 0;
    tally = 1'b1;
    for (int target = 0; target < 2; target++)
      for (int step = 0; step < 89; step++) begin
        address = (target == 0) ? A_ID : A_CAL_LAG;
        expected = (target == 0) ? ID_VALUE : 32'h1A5B;
        reg_write(A_CAL_LAG, 32'h1A5B);
        misses_before = tally_misses;
        offset = -38.0 + 1.25 * real'(step) + 0.137;

        // Start PSEL 51 ns after an APB edge and let the reset fall at the offset from it
        @(posedge apb_clk);
        fork
          begin
            repeat (5) @(posedge apb_clk);
            apb_access(1'b0, address, 32'd0, data, error, done, 1'b1);
          end
          begin
            #(51.0 + offset);
            core_rst_n = 1'b0;
            fall_time = $realtime;
            #(CORE_RESET_NS);
            core_rst_n = 1'b1;
            rise_time = $realtime;
          end
        join
        total++;

        // Check the outcome against the edges of the reset
        select_time = apb_select_time;
        after_fall = registered_edge(fall_time, apb_done_time);
        after_rise = registered_edge(rise_time, apb_done_time);
        started_in_reset = select_time > fall_time;
        if (!error) good++;
        if (!error && started_in_reset)
          miss($sformatf("read of %04x started %0.2f ns after core_rst_n fell completed without PSLVERR", address,
                         select_time - fall_time));
        else if (!error && after_fall >= 3)
          miss($sformatf("read of %04x registered at apb_clk edge %0d after core_rst_n fell without PSLVERR", address, after_fall));
        if (!error && data !== expected)
          miss($sformatf("read of %04x with core_rst_n falling %0.2f ns after PSEL returned %s without PSLVERR, expected %s",
                         address, fall_time - select_time, hex32(data), hex32(expected)));
        if (after_fall >= 4 && after_rise < 3)
          miss($sformatf("read of %04x registered at apb_clk edge %0d after core_rst_n rose, before the APB side left reset",
                         address, after_rise));

        // Recover from the reset
        model_core_reset_pending();
        repeat (6) @(posedge apb_clk);
        apb_read_retry(A_CTRL, scratch, first_error);
        if (tally_misses > misses_before) begin
          failed++;
          $display("bench: read of %04x with core_rst_n falling %0.2f ns after PSEL fails (edge %0d after the fall, PSLVERR %b, PRDATA %s)",
                   address, fall_time - select_time, after_fall, error, hex32(data));
        end
      end
    tally = 1'b0;
    $display("bench: %0d reads across a 40 ns core reset, %0d without PSLVERR, %0d broke the core reset rules", total, good, failed);
    if (failed > 0) fail($sformatf("%0d of %0d reads across a core reset broke the core reset rules", failed, total));
  endtask

  // Reads of ID started 10 to 190 ns into a 200 ns core reset complete with PSLVERR once the APB side has left reset
  task automatic apb_long_core_reset();
    logic [31:0] data;
    bit error, done, first_error;
    real fall_time, rise_time, select_time;
    longint after_rise;
    int failed, misses_before;
    failed = 0;
    tally = 1'b1;
    for (int start = 1; start < 20; start++) begin
      misses_before = tally_misses;
      @(posedge apb_clk);
      fork
        begin
          #1.137;
          core_rst_n = 1'b0;
          fall_time = $realtime;
          #200.0;
          core_rst_n = 1'b1;
          rise_time = $realtime;
        end
        begin
          repeat (start) @(posedge apb_clk);
          apb_access(1'b0, A_ID, 32'd0, data, error, done, 1'b1);
        end
      join
      select_time = apb_select_time;
      after_rise = registered_edge(rise_time, apb_done_time);
      if (!error) miss($sformatf("read of ID started %0.2f ns into a 200 ns core reset completed without PSLVERR",
                                 select_time - fall_time));
      if (after_rise < 3)
        miss($sformatf("read of ID started %0.2f ns into a 200 ns core reset registered at apb_clk edge %0d after core_rst_n rose",
                       select_time - fall_time, after_rise));
      model_core_reset_pending();
      repeat (6) @(posedge apb_clk);
      apb_read_retry(A_CTRL, data, first_error);
      if (tally_misses > misses_before) begin
        failed++;
        $display("bench: read of ID started %0.2f ns into a 200 ns core reset fails (PSLVERR %b, edge %0d after the rise)",
                 select_time - fall_time, error, after_rise);
      end
    end
    tally = 1'b0;
    $display("bench: 19 reads started during a 200 ns core reset, %0d broke the core reset rules", failed);
    if (failed > 0) fail($sformatf("%0d of 19 reads started during a 200 ns core reset broke the core reset rules", failed));
  endtask

  task automatic model_core_reset_pending();
    while (core_phase != 0) @(edge_done);
  endtask

  // Core reset in each cycle of a frame; all resets at their minimum length
  task automatic test_core_reset();
    longint at_edge, applied [8];
    logic [31:0] data, value_old, value_new;
    bit error, done, first_error, rx_running;
    int combination, applied_in_slot0, grid_before;
    real delay;
    power_on();
    load_beams(2);
    reset_probe = 1'b1;

    // Core reset asserted in each cycle of a frame while samples stream
    applied_in_slot0 = 0;
    for (int j = 0; j < 8; j++) begin
      refold_now("refold before a core reset");
      stream_mode = 1;
      beam_low = 0;
      beam_high = 1;
      beam_change_percent = 30;
      reg_write(A_CTRL, 32'd1);
      strobe_schedule.push_back(cycle + 10);
      wait_cycles(80);
      at_edge = next_accept_edge(cycle + 8) + (j % 4);
      grid_before = grid;
      wait_until(at_edge);
      #(0.05 + real'(j / 4) * real'(period_ps) * 0.0005);
      core_rst_n = 1'b0;
      #(CORE_RESET_NS);
      core_rst_n = 1'b1;
      while (core_phase != 0) @(edge_done);
      if (core_applied_edge < 0) fail("core reset edge not seen on the lanes");
      applied[j] = core_applied_edge;
      if (((core_applied_edge - grid_before) % 4 + 4) % 4 == 2) applied_in_slot0++;
      stream_mode = 0;
      repeat (6) @(posedge apb_clk);
    end
    $display("bench: core reset applied in every slot of a frame, %0d times at the end of slot 0", applied_in_slot0);
    if (applied_in_slot0 == 0) fail("no core reset was applied at the end of slot 0");
    reset_probe = 1'b0;

    // Resets at their minimum length, alone and together, from a random state and during an APB transfer
    refold_now("refold before the reset sweep");
    stream_mode = 3;
    gap_percent = 30;
    beam_change_percent = 30;
    strobe_gap_min = 10;
    strobe_gap_max = 60;
    reg_write(A_CTRL, 32'd1);
    for (int trial = 0; trial < 56; trial++) begin
      combination = 1 + trial % 7;
      wait_cycles(20 + ($urandom % 200));
      value_old = 32'($urandom) & 32'h3FFF;
      reg_write(A_CAL_LAG, value_old);
      value_new = ~value_old & 32'h3FFF;
      @(posedge apb_clk);
      delay = 1.0 + real'((trial / 7) * 9) * real'(period_ps) * 0.001 + real'(trial % 5) * 0.211;
      fork
        apb_access(1'b1, A_CAL_LAG, value_new, data, error, done, 1'b1);
        begin
          #(delay);
          if (combination[0]) core_rst_n = 1'b0;
          if (combination[1]) rx_rst_n = 1'b0;
          if (combination[2]) begin
            apb_rst_n = 1'b0;
            apb_abandon = 1'b1;
          end
          fork
            #(CORE_RESET_NS) core_rst_n = 1'b1;
            #(RX_RESET_NS) rx_rst_n = 1'b1;
            #(APB_RESET_NS) apb_rst_n = 1'b1;
          join
        end
      join
      apb_abandon = 1'b0;

      // Access in the first cycle after the resets end
      apb_access(1'b0, A_CAL_LAG, 32'd0, data, first_error, done, 1'b1);
      if (!combination[0] && first_error) fail($sformatf("first access after reset combination %0d failed", combination));
      if (combination[0]) begin
        model_core_reset_pending();
        apb_read_retry(A_CAL_LAG, data, first_error);
        if (data != 0) fail($sformatf("CAL_LAG %s after a core reset", hex32(data)));
        refold_now("refold after a core reset");
        reg_write(A_CTRL, 32'd1);
      end else if (combination[2]) begin
        if (data != value_old && data != value_new) fail($sformatf("CAL_LAG %s after an APB reset", hex32(data)));
        cal_lag = int'(data);
      end else begin
        if (data != value_new) fail($sformatf("CAL_LAG %s after an RX reset", hex32(data)));
        cal_lag = int'(data);
      end
      wait_cycles(100);
      reg_read(A_STATUS, data);
      if (!data[6]) fail($sformatf("RX FIFO not running after reset combination %0d", combination));
      reg_check(A_RX_ERRORS, 32'd0, 32'hFFFF_FFFF, "RX_ERRORS after a reset");
    end
    $display("bench: 56 resets of 20 ns, alone and together, checked");
    stream_mode = 0;
    strobe_gap_min = 0;
    wait_cycles(40);
  endtask

  // Register map
  task automatic check_rw(input logic [15:0] address, input logic [31:0] mask, input string name);
    logic [31:0] data;
    reg_write(address, 32'hFFFF_FFFF);
    reg_check(address, mask, 32'hFFFF_FFFF, {name, " all ones"});
    reg_write(address, 32'hA5C3_5A3C);
    reg_check(address, 32'hA5C3_5A3C & mask, 32'hFFFF_FFFF, {name, " pattern"});
    reg_write(address, 32'd0);
    reg_check(address, 32'd0, 32'hFFFF_FFFF, {name, " zero"});
  endtask

  task automatic check_unmapped(input logic [15:0] address, input bit write);
    logic [31:0] data;
    bit error, done;
    apb_access(write, address, 32'hFFFF_FFFF, data, error, done);
    if (!error) fail($sformatf("%s of unmapped address %04x completed without PSLVERR", write ? "write" : "read", address));
    if (!write && data != 32'd0) fail($sformatf("read of unmapped address %04x returned %s", address, hex32(data)));
  endtask

  task automatic check_reset_values(input string what);
    reg_check(A_ID, 32'h4257_0104, 32'hFFFF_FFFF, {"ID ", what});
    for (logic [15:0] address = A_CTRL; address <= A_PILOT_HI; address += 4)
      if (address == A_STATUS) reg_check(address, 32'h0000_0700, 32'hFFFF_FFBF, {"reset value ", what});
      else if (address != A_COMMAND) reg_check(address, 32'd0, 32'hFFFF_FFFF, {"reset value ", what});
    for (int n = 0; n < 16; n++) reg_check(A_STAGE + 16'(4 * n), 32'd0, 32'hFFFF_FFFF, {"STAGE reset value ", what});
    for (logic [15:0] address = A_CAL_MASK; address <= A_SATURATIONS; address += 4)
      reg_check(address, 32'd0, 32'hFFFF_FFFF, {"calibration reset value ", what});
    for (int k = 0; k < 8; k++) reg_check(A_CORR + 16'(4 * k), ONE, 32'hFFFF_FFFF, {"CORR reset value ", what});
    $display("bench: reset values checked %s", what);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [383:0] row;
    logic [63:0] pilot;
    bit error, done;
    logic [15:0] unmapped [10] = '{16'h028, 16'h02C, 16'h038, 16'h03C, 16'h0AC, 16'h0BC, 16'h0E0, 16'h100, 16'h1000, 16'hFFFC};
    power_on();
    check_reset_values("after power-on");
    reg_check(A_ID + 16'd3, 32'h4257_0104, 32'hFFFF_FFFF, "ID with address bits 1:0 set");

    // Read-write fields
    check_rw(A_IRQ_ENABLE, 32'hFF, "IRQ_ENABLE");
    check_rw(A_ROW, 32'hFF, "ROW");
    check_rw(A_PILOT_ADDR, 32'h1FF, "PILOT_ADDR");
    check_rw(A_PILOT_LO, 32'hFFFF_FFFF, "PILOT_LO");
    check_rw(A_PILOT_HI, 32'hFFFF_FFFF, "PILOT_HI");
    for (int n = 0; n < 16; n++) check_rw(A_STAGE + 16'(4 * n), 32'hFF_FFFF, "STAGE");
    check_rw(A_CAL_MASK, 32'hFF, "CAL_MASK");
    check_rw(A_CAL_LAG, 32'h3FFF, "CAL_LAG");
    check_rw(A_CAL_NORM, 32'h1F, "CAL_NORM");
    check_rw(A_CAL_MU, 32'hF, "CAL_MU");
    check_rw(A_CAL_FLOOR, 32'h1_FFFF, "CAL_FLOOR");
    for (int k = 0; k < 8; k++) check_rw(A_CORR + 16'(4 * k), 32'hFFFF_FFFF, "CORR");
    for (int k = 0; k < 8; k++) reg_write(A_CORR + 16'(4 * k), ONE);
    reg_write(A_CTRL + 16'd1, 32'hFFFF_FFFF);
    reg_check(A_CTRL + 16'd2, 32'd3, 32'hFFFF_FFFF, "CTRL through an unaligned address");
    reg_write(A_CTRL, 32'd0);
    wait_cycles(20);
    $display("bench: read-write fields checked");

    // Read-only registers ignore writes without an error
    reg_write(A_ID, 32'd0);
    reg_write(A_STATUS, 32'hFFFF_FFFF);
    reg_write(A_CAL_RESULT, 32'hFFFF_FFFF);
    reg_write(A_CAL_RESPONSE, 32'hFFFF_FFFF);
    reg_check(A_ID, 32'h4257_0104, 32'hFFFF_FFFF, "ID after a write");
    reg_check(A_STATUS, 32'h740, 32'hFFFF_FFFF, "STATUS after a write");
    reg_check(A_CAL_RESULT, 32'd0, 32'hFFFF_FFFF, "CAL_RESULT after a write");
    reg_check(A_CAL_RESPONSE, 32'd0, 32'hFFFF_FFFF, "CAL_RESPONSE after a write");

    // Unmapped addresses and bad commands
    reg_write(A_CAL_MASK, 32'h5A);
    foreach (unmapped[i]) begin
      check_unmapped(unmapped[i], 1'b0);
      check_unmapped(unmapped[i], 1'b1);
    end
    reg_check(A_CAL_MASK, 32'h5A, 32'hFFFF_FFFF, "CAL_MASK after unmapped writes");
    reg_write(A_CAL_MASK, 32'd0);
    foreach (unmapped[i]) if (i < 3) check_unmapped(unmapped[i] + 16'd2, 1'b0);
    for (int value = 0; value < 8; value += ((value == 0) ? 6 : 1)) begin
      apb_access(1'b1, A_COMMAND, value, data, error, done);
      if (!error) fail($sformatf("COMMAND %0d completed without PSLVERR", value));
    end
    wait_cycles(40);
    reg_check(A_STATUS, 32'h740, 32'hFFFF_FFFF, "STATUS after bad commands");
    $display("bench: unmapped addresses and bad commands checked");

    // Row commit and fetch
    for (int r = 0; r < 2; r++) begin
      row = random_row();
      write_row(r == 0 ? 17 : 200, row);
      for (int n = 0; n < 16; n++) reg_write(A_STAGE + 16'(4 * n), 32'd0);
      reg_write(A_ROW, r == 0 ? 17 : 200);
      reg_write(A_COMMAND, CMD_ROW_FETCH);
      for (int n = 0; n < 16; n++) reg_check(A_STAGE + 16'(4 * n), {8'd0, row[24 * n +: 24]}, 32'hFFFF_FFFF, "STAGE after a row fetch");
    end

    // Pilot commit and fetch
    for (int w = 0; w < 2; w++) begin
      pilot = {$urandom, $urandom};
      reg_write(A_PILOT_ADDR, w == 0 ? 300 : 5);
      reg_write(A_PILOT_LO, pilot[31:0]);
      reg_write(A_PILOT_HI, pilot[63:32]);
      reg_write(A_COMMAND, CMD_PILOT_COMMIT);
      reg_write(A_PILOT_LO, 32'd0);
      reg_write(A_PILOT_HI, 32'd0);
      reg_write(A_COMMAND, CMD_PILOT_FETCH);
      reg_check(A_PILOT_LO, pilot[31:0], 32'hFFFF_FFFF, "PILOT_LO after a fetch");
      reg_check(A_PILOT_HI, pilot[63:32], 32'hFFFF_FFFF, "PILOT_HI after a fetch");
    end
    $display("bench: row and pilot commit and fetch checked");

    // Refold, swap at once while the stream is disabled, interrupts
    load_beams(3);
    refold_now("refold");
    reg_check(A_STATUS, 32'h743, 32'hFFFF_FFFF, "STATUS after the first refold");
    check_irq_status("after the first refold");
    if (apb_irq !== 1'b0) fail("apb_irq high with no interrupt enabled");
    reg_write(A_IRQ_ENABLE, 32'h1);
    repeat (8) @(posedge apb_clk);
    if (apb_irq !== 1'b1) fail("apb_irq low with REFOLD_DONE set and enabled");
    reg_write(A_IRQ_STATUS, 32'h2);
    check_irq_status("after clearing SWAP_DONE");
    reg_write(A_IRQ_STATUS, 32'h1);
    check_irq_status("after clearing REFOLD_DONE");
    repeat (8) @(posedge apb_clk);
    if (apb_irq !== 1'b0) fail("apb_irq high after REFOLD_DONE was cleared");

    // Queued refold requests merge
    reg_write(A_COMMAND, CMD_REFOLD);
    reg_write(A_COMMAND, CMD_REFOLD);
    reg_check(A_STATUS, 32'h17, 32'h1F, "STATUS with a refold running and one queued");
    reg_write(A_COMMAND, CMD_REFOLD);
    wait_settled(12000, "queued refold");
    wait_cycles(200);
    reg_check(A_STATUS, 32'h743, 32'hFFFF_FFFF, "STATUS after a queued refold");

    // A correction write takes effect at the next refold
    stream_mode = 1;
    beam_low = 0;
    beam_high = 2;
    beam_change_percent = 30;
    strobe_gap_min = 30;
    strobe_gap_max = 60;
    reg_write(A_CTRL, 32'd1);
    wait_cycles(300);
    reg_write(A_CORR + 16'd8, pack16(-9000, 11000));
    reg_write(A_CORR + 16'd20, pack16(32767, -32768));
    wait_cycles(600);
    reg_write(A_COMMAND, CMD_REFOLD);
    wait_settled(6000, "refold after a correction write");
    wait_cycles(300);
    reg_check(A_CORR + 16'd8, pack16(-9000, 11000), 32'hFFFF_FFFF, "CORR[2] after the refold");

    // Calibration status
    reg_write(A_CAL_MASK, 32'h24);
    reg_check(A_STATUS, 32'h0000_0200, 32'h00FF_0700, "STATUS.CAL_NEXT with mask 0x24");
    reg_write(A_CAL_MASK, 32'd0);
    reg_check(A_STATUS, 32'h0000_0700, 32'h00FF_0700, "STATUS.CAL_NEXT with mask 0");
    stream_mode = 0;
    strobe_gap_min = 0;
    wait_cycles(40);
    check_irq_status("registers");

    // Saturation count and its status bit after the stream
    if (saturation_seen == 0) fail("bench: no clipped sample in the stream");
    check_saturations_exact(saturation_min, "SATURATIONS after the stream");
    $display("bench: %0d clipped samples seen on the lanes", saturation_seen);
    reg_write(A_SATURATIONS, 32'h0000_0001);
    reg_check(A_SATURATIONS, 32'd0, 32'hFFFF_FFFF, "SATURATIONS after a write");
    reg_write(A_IRQ_STATUS, 32'h80);
    check_irq_status("after clearing SATURATION");
    reg_check(A_IRQ_STATUS, 32'd0, 32'h80, "IRQ_STATUS.SATURATION after a clear");

    // Check that a core reset restores every register
    reg_write(A_CTRL, 32'd2);
    reg_write(A_IRQ_ENABLE, 32'hDA);
    reg_write(A_ROW, 32'hA5);
    reg_write(A_PILOT_ADDR, 32'h15A);
    reg_write(A_PILOT_LO, $urandom | 32'h1);
    reg_write(A_PILOT_HI, $urandom | 32'h1);
    for (int n = 0; n < 16; n++) reg_write(A_STAGE + 16'(4 * n), {8'd0, 24'($urandom) | 24'h1});
    reg_write(A_CAL_MASK, 32'h81);
    reg_write(A_CAL_LAG, 32'h2A5);
    reg_write(A_CAL_NORM, 32'h13);
    reg_write(A_CAL_MU, 32'h5);
    reg_write(A_CAL_FLOOR, 32'h1_0203);
    for (int k = 0; k < 8; k++) reg_write(A_CORR + 16'(4 * k), pack16(-3000 - 100 * k, 2000 + 100 * k));
    core_rst_n = 1'b0;
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
    model_core_reset_pending();
    apb_read_retry(A_CTRL, data, error);
    check_reset_values("after a core reset");
  endtask

  // Saturation cases of the model
  logic [383:0] saturation_rows [5];
  logic [335:0] saturation_cases [86];
  logic [95:0]  saturation_records [1239];

  localparam string SATURATION_CASES = "tests/cases";

  task automatic read_saturation_cases();
    logic [15:0] parts;
    logic [255:0] words;
    $readmemh({SATURATION_CASES, "/saturation_rows.hex"}, saturation_rows);
    $readmemh({SATURATION_CASES, "/saturation.hex"}, saturation_cases);
    $readmemh({SATURATION_CASES, "/saturation_workload.hex"}, saturation_records);
    if ($isunknown(saturation_rows[4]) || $isunknown(saturation_cases[85]) || $isunknown(saturation_records[1238]))
      fail($sformatf("saturation cases missing or short in %s", SATURATION_CASES));

    // Check the bench's clipping and words against the model's
    for (int i = 0; i < 86; i++) begin
      parts = sample_clip_parts(saturation_cases[i][335:272], saturation_rows[0]);
      words = sample_words(saturation_cases[i][335:272], saturation_rows[0]);
      if (parts !== saturation_cases[i][271:256] || words !== saturation_cases[i][255:0])
        fail($sformatf("saturation case %0d: bench clips %04x, model %04x", i, parts, saturation_cases[i][271:256]));
    end
    $display("bench: clipping agrees with the model's saturation cases");
  endtask

  function automatic logic [63:0] saturation_data(input int index);
    return saturation_cases[index][335:272];
  endfunction

  function automatic int saturation_clipped(input int index);
    logic [7:0] flags;
    flags = saturation_cases[index][271:264] | saturation_cases[index][263:256];
    return $countones(flags);
  endfunction

  // Case numbers: ten per subcarrier, then the word patterns
  localparam int CASE_PATTERN_A = 80;
  localparam int CASE_PATTERN_B = 81;
  localparam int CASE_SIX = 82;
  localparam int CASE_ALL = 83;
  localparam int CASE_PAIR = 84;
  localparam int CASE_SINGLE = 85;

  function automatic int case_minimal_clip(input int k);
    return 10 * k;
  endfunction

  // Samples of the script
  task automatic send_sample(input logic [63:0] data);
    script_data.push_back(data);
    script_beam.push_back(8'd0);
  endtask

  task automatic wait_sent(input string what);
    longint stop;
    stop = cycle + 40000 + 8 * longint'(script_data.size());
    while (script_data.size() > 0 || next_tvalid || s_axis_tvalid) begin
      if (cycle > stop) fail($sformatf("%s: samples not accepted", what));
      @(edge_done);
    end
    wait_cycles(12);
  endtask

  // Send one sample, then a strobe before the next frame so that the gap is no underflow
  task automatic send_one(input logic [63:0] data, input string what);
    longint count, stop;
    count = accepted_count;
    stop = cycle + 400;
    send_sample(data);
    while (accepted_count == count) begin
      if (cycle > stop) fail($sformatf("%s: sample not accepted", what));
      @(edge_done);
    end
    strobe_schedule.push_back(cycle + 2);
    wait_cycles(12);
  endtask

  task automatic check_saturations_exact(input longint expected, input string what);
    if (saturation_min != expected || saturation_max != expected)
      fail($sformatf("%s: bench model holds %0d to %0d clipped samples, expected %0d", what, saturation_min, saturation_max, expected));
    reg_check(A_SATURATIONS, 32'(expected), 32'hFFFF_FFFF, what);
  endtask

  // Write timing
  // A write takes effect a fixed number of core edges after the first core edge that follows a fixed APB edge of its
  // access. CTRL.STREAM_EN shows at TREADY in slot 0 only, so writes at spread phases and slots find both numbers.
  // TREADY is taken as registered from STREAM_EN: the first slot 0 to show a write starts at the edge after the write's.
  longint write_delay = 0;
  int     write_apb_edges = -1;

  function automatic longint apb_edge_ps(input longint n);
    return apb_offset_ps + n * 10000;
  endfunction

  function automatic longint apb_edges_by(input longint t_ps);
    if (t_ps < apb_offset_ps) return 0;
    return (t_ps - apb_offset_ps) / 10000 + 1;
  endfunction

  // An access is registered at edge N of a reset when the requester samples PREADY high at the Nth apb_clk edge
  // after that reset input changed
  function automatic longint registered_edge(input realtime change, input realtime done);
    return apb_edges_by(longint'(done * 1000.0)) - apb_edges_by(longint'(change * 1000.0));
  endfunction

  function automatic longint core_edges_by(input longint t_ps);
    if (t_ps < core_low_ps) return 0;
    return (t_ps - core_low_ps) / period_ps + 1;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // Keep APB edges 60 ps or more from any core edge
  function automatic longint next_apb_edge(input longint after_ps);
    longint n, d;
    bit clear;
    n = (after_ps - apb_offset_ps) / 10000 + 1;
    forever begin
      d = (apb_edge_ps(n) + 1000 - core_low_ps) % period_ps;
      clear = d >= 60 && d <= period_ps - 60;
      for (int k = 0; k <= 4; k++) begin
        d = (apb_edge_ps(n + k) - core_low_ps) % period_ps;
        if (d < 60 || d > period_ps - 60) clear = 1'b0;
      end
      if (clear) return n;
      n++;
    end
  endfunction

  function automatic longint write_effect(input longint n);
    return core_edges_by(apb_edge_ps(n + write_apb_edges)) + write_delay;
  endfunction

  task automatic write_at(input longint n, input logic [15:0] address, input logic [31:0] value);
    if (now_ps() > apb_edge_ps(n) - 1000) fail($sformatf("bench: APB edge %0d already passed", n));
    if (now_ps() < apb_edge_ps(n - 1) + 2000) #(real'(apb_edge_ps(n - 1) + 2000 - now_ps()) * 0.001);
    reg_write(address, value);
    if (apb_start_edge != core_edges_by(apb_edge_ps(n) + 1000))
      fail($sformatf("bench: write to %04x started at core edge %0d, not at APB edge %0d", address, apb_start_edge, n));
  endtask

  task automatic calibrate_write_timing();
    longint low [5], high [5], n, reference, found;
    bit enable;
    for (int k = 0; k < 5; k++) begin
      low[k] = -1000;
      high[k] = 1000;
    end
    reg_write(A_CTRL, 32'd0);
    wait_cycles(40);
    for (int i = 0; i < 24; i++) begin
      enable = (i % 2 == 0);

      // Spread the phase of the APB edge over the core period
      n = next_apb_edge(now_ps() + 3000);
      for (int t = 0; t < 40 && (apb_edge_ps(n) - core_low_ps) % period_ps * 12 / period_ps != (i * 5) % 12; t++)
        n = next_apb_edge(apb_edge_ps(n));
      write_at(n, A_CTRL, {31'd0, enable});

      // First slot 0 whose TREADY shows the new value
      found = -1;
      for (longint e = apb_start_edge + 1; found < 0; e++) begin
        wait_until(e);
        if (e > apb_start_edge + 200) fail("bench: TREADY did not follow CTRL.STREAM_EN");
        if (is_accept_edge(e) && hist_tready[e % HIST] == enable) found = e;
      end

      // The write took effect at one of the four edges before the one that started this slot 0
      for (int k = 0; k < 5; k++) begin
        reference = core_edges_by(apb_edge_ps(n + k));
        if (found - 5 - reference > low[k]) low[k] = found - 5 - reference;
        if (found - 2 - reference < high[k]) high[k] = found - 2 - reference;
      end
      wait_cycles(8);
    end
    for (int k = 0; k < 5; k++) begin
      if (debug) $display("bench: debug: APB edge +%0d: write delay %0d to %0d core edges", k, low[k], high[k]);
      if (low[k] == high[k] && write_apb_edges < 0) begin
        write_apb_edges = k;
        write_delay = low[k];
      end else if (low[k] == high[k]) begin
        fail($sformatf("bench: write timing fits both %0d and %0d APB edges", write_apb_edges, k));
      end
    end
    if (write_apb_edges < 0) fail("bench: no single write delay fits the CTRL writes");
    $display("bench: a write takes effect %0d core edges after the APB edge %0d after PSEL", write_delay, write_apb_edges);
  endtask

  // Clear the count with a stream of clipped words running, at an edge that launches 0, 1 or 2 of them
  // Patterns A and B alternate, so the slot of the clear and the pattern of its frame choose the case.
  task automatic saturation_clear_collisions();
    longint n, effect, expected, frame, first;
    int seen [3];
    int step;
    string what;
    for (int i = 0; i < 3; i++) seen[i] = 0;
    for (int trial = 0; trial < 8; trial++) begin
      n = next_apb_edge(now_ps() + 60000);
      while (((write_effect(n) - 8 - grid) % 4 + 4) % 4 != trial % 4) n = next_apb_edge(apb_edge_ps(n));
      effect = write_effect(n);
      frame = effect - 6 - trial % 4;
      first = frame - 4 * (12 + trial / 4);
      if (!is_accept_edge(frame) || first - 3 <= cycle) fail("bench: clear collision not placed");
      fork
        write_at(n, A_SATURATIONS, $urandom);
        begin
          wait_until(first - 3);
          for (int j = 0; j < 24; j++) send_sample(saturation_data(j % 2 ? CASE_PATTERN_B : CASE_PATTERN_A));
        end
      join
      wait_sent("clear collision");
      expected = saturation_sum(effect, cycle - 1);
      step = int'(saturation_step[effect % HIST]);
      what = $sformatf("count cleared at edge %0d, which launches %0d clipped samples (%0d, %0d before it, %0d after it)",
                       effect, step, saturation_step[(effect - 2) % HIST], saturation_step[(effect - 1) % HIST],
                       saturation_step[(effect + 1) % HIST]);
      if (saturation_sum(effect - 8, effect - 1) == 0 || saturation_sum(effect + 1, effect + 8) == 0)
        fail($sformatf("bench: %s: no clipped words around the clear", what));
      if (expected < saturation_min || expected > saturation_max)
        fail($sformatf("bench: %s: %0d outside the access window's %0d to %0d", what, expected, saturation_min, saturation_max));
      saturation_min = expected;
      saturation_max = expected;
      check_saturations_exact(expected, what);
      $display("bench: %s: %0d", what, expected);
      seen[step]++;
    end
    if (seen[0] != 4 || seen[1] != 2 || seen[2] != 2)
      fail($sformatf("bench: clears met 0, 1 and 2 clipped samples %0d, %0d and %0d times", seen[0], seen[1], seen[2]));
  endtask

  // Clear SATURATION at the edge before, at and after the edge that launches a clipped sample
  task automatic saturation_irq_collisions();
    longint n, effect, target, accept_edge;
    int p;
    logic [31:0] data;
    bit expected;
    for (int trial = 0; trial < 6; trial++) begin
      n = next_apb_edge(now_ps() + 30000);
      effect = write_effect(n);
      target = effect + (trial % 3) - 1;

      // The sample whose only clipped word leaves at the target edge
      accept_edge = target - 6;
      while (!is_accept_edge(accept_edge)) accept_edge--;
      p = int'(target - 6 - accept_edge);
      if (accept_edge - 3 <= cycle) fail("bench: no time to place the sample before the IRQ clear");
      fork
        write_at(n, A_IRQ_STATUS, 32'h80);
        begin
          wait_until(accept_edge - 3);
          send_sample(saturation_data(case_minimal_clip(p)));
        end
      join
      wait_until(target + 4);
      wait_sent("IRQ collision");
      if (accept_edge_ring[accept_edge % 32] != accept_edge || saturation_step[target % HIST] != 2'd1 ||
          saturation_sum(target - 16, target - 1) != 0 || saturation_sum(target + 1, cycle - 1) != 0)
        fail($sformatf("bench: IRQ collision %0d: the clipped word did not leave alone at edge %0d", trial, target));

      // The event wins at its own edge
      expected = target >= effect;
      reg_read(A_IRQ_STATUS, data);
      if (data[IRQ_SATURATION] != expected)
        fail($sformatf("SATURATION cleared at edge %0d with a clipped sample launched at edge %0d: read %0d, expected %0d",
                       effect, target, data[IRQ_SATURATION], expected));
      for (int s = 0; s < NS; s++) st_irq[s][IRQ_SATURATION] = expected;
      saturation_irq_unsure = 1'b0;
      $display("bench: SATURATION cleared at edge %0d, clipped sample at edge %0d: bit %0d", effect, target, expected);
      if (!expected) begin
        send_one(saturation_data(CASE_SINGLE), "IRQ collision");
        reg_check(A_IRQ_STATUS, 32'h80, 32'h80, "SATURATION set by a clipped sample");
      end
    end
  endtask

  // Status bit, enable and interrupt pin
  task automatic check_irq_pin(input bit expected, input string what);
    repeat (8) @(posedge apb_clk);
    if (apb_irq !== expected) fail($sformatf("%s: apb_irq %b, expected %b", what, apb_irq, expected));
  endtask

  task automatic saturation_interrupt();
    reg_write(A_IRQ_STATUS, 32'hFF);
    reg_check(A_IRQ_STATUS, 32'd0, 32'hFFFF_FFFF, "IRQ_STATUS cleared on a quiet stream");
    reg_write(A_IRQ_ENABLE, 32'h80);
    check_irq_pin(1'b0, "SATURATION enabled and clear");
    send_one(saturation_data(case_minimal_clip(0) + 1), "interrupt");
    check_irq_status("full scale without a clip");
    check_irq_pin(1'b0, "full scale without a clip");
    send_one(saturation_data(case_minimal_clip(0)), "interrupt");
    check_irq_status("SATURATION set");
    reg_check(A_IRQ_STATUS, 32'h80, 32'hFFFF_FFFF, "IRQ_STATUS after one clipped sample");
    check_irq_pin(1'b1, "SATURATION set and enabled");
    reg_write(A_IRQ_ENABLE, 32'h7F);
    check_irq_pin(1'b0, "SATURATION set, every other bit enabled");
    reg_write(A_IRQ_ENABLE, 32'h80);
    check_irq_pin(1'b1, "SATURATION enabled again");
    reg_write(A_IRQ_STATUS, 32'h7F);
    reg_check(A_IRQ_STATUS, 32'h80, 32'hFFFF_FFFF, "IRQ_STATUS after clearing the other bits");
    check_irq_pin(1'b1, "other bits cleared");
    reg_write(A_IRQ_STATUS, 32'h80);
    check_irq_status("SATURATION cleared");
    reg_check(A_IRQ_STATUS, 32'd0, 32'hFFFF_FFFF, "IRQ_STATUS after clearing SATURATION");
    check_irq_pin(1'b0, "SATURATION cleared");
    send_one(saturation_data(CASE_PATTERN_B), "interrupt");
    check_irq_pin(1'b1, "SATURATION set again");
    reg_write(A_IRQ_ENABLE, 32'd0);
    check_irq_pin(1'b0, "SATURATION set, nothing enabled");
    $display("bench: SATURATION status, enable and apb_irq checked");
  endtask

  task automatic test_saturation();
    longint total, expected, stop;
    logic [31:0] data;
    bit error;
    int clipped_pilots;
    longint pi, pq, ci, cq;
    read_saturation_cases();
    power_on();
    write_row(0, saturation_rows[0]);
    write_row(1, saturation_rows[0]);

    // Samples accepted before any folded table is live give zero words
    stream_mode = 2;
    reg_write(A_CTRL, 32'd1);
    for (int j = 0; j < 16; j++) send_sample(saturation_data(CASE_ALL));
    wait_sent("before the first refold");
    check_saturations_exact(0, "SATURATIONS after samples with no live table");
    check_irq_status("no live table");
    reg_write(A_CTRL, 32'd0);
    refold_now("first refold");
    reg_write(A_CTRL, 32'd1);

    // Each case alone: clipped I, Q or both on every subcarrier, and full scale without a clip
    total = 0;
    for (int i = 0; i < 86; i++) begin
      send_one(saturation_data(i), "saturation case");
      total += saturation_clipped(i);
      check_saturations_exact(total, $sformatf("SATURATIONS after saturation case %0d", i));
    end
    check_irq_status("saturation cases");
    $display("bench: %0d saturation cases, %0d clipped samples counted", 86, total);

    // A frame with no sample holds the last clipped data on TDATA with TVALID low
    wait_cycles(400);
    check_saturations_exact(total, "SATURATIONS after idle frames");
    reg_write(A_SATURATIONS, 32'hFFFF_FFFF);
    check_saturations_exact(0, "SATURATIONS after a write of ones");

    saturation_interrupt();

    // Write timing, then clears that meet clipped words
    stream_mode = 0;
    calibrate_write_timing();
    stream_mode = 2;
    reg_write(A_CTRL, 32'd1);
    saturation_clear_collisions();
    saturation_irq_collisions();

    // Count up to 0xFFFE, then two clips at one edge, then more
    reg_write(A_SATURATIONS, 32'd0);
    for (int j = 0; j < 8191; j++) send_sample(saturation_data(CASE_ALL));
    send_sample(saturation_data(CASE_SIX));
    wait_sent("count to 0xFFFE");
    check_saturations_exact(65534, "SATURATIONS near the limit");
    send_one(saturation_data(CASE_PAIR), "limit");
    check_saturations_exact(65535, "SATURATIONS from 0xFFFE with two clips at one edge");
    send_one(saturation_data(CASE_ALL), "limit");
    check_saturations_exact(65535, "SATURATIONS at the limit after eight clips");
    send_one(saturation_data(CASE_SINGLE), "limit");
    check_saturations_exact(65535, "SATURATIONS at the limit after one clip");
    reg_write(A_SATURATIONS, 32'h0001_0000);
    check_saturations_exact(0, "SATURATIONS cleared from the limit");
    send_one(saturation_data(CASE_PAIR), "after the limit");
    check_saturations_exact(2, "SATURATIONS after the limit was cleared");
    $display("bench: count saturates at 0xFFFF");

    // Core reset in mid-count: the count clears, lanes in reset and before the refold carry no count
    for (int j = 0; j < 400; j++) send_sample(saturation_data(j % 2 ? CASE_PAIR : CASE_ALL));
    wait_cycles(600);
    if (saturation_min < 100) fail("bench: too few clipped samples before the core reset");
    core_rst_n = 1'b0;
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
    model_core_reset_pending();
    script_data.delete();
    script_beam.delete();
    apb_read_retry(A_SATURATIONS, data, error);
    if (data != 0) fail($sformatf("SATURATIONS %s after a core reset in mid-count", hex32(data)));
    check_irq_status("after a core reset in mid-count");
    reg_write(A_CTRL, 32'd1);
    for (int j = 0; j < 40; j++) send_sample(saturation_data(CASE_ALL));
    wait_sent("after the core reset");
    check_saturations_exact(0, "SATURATIONS after a core reset, before the refold");
    reg_write(A_CTRL, 32'd0);
    refold_now("refold after the core reset");
    reg_write(A_CTRL, 32'd1);
    send_one(saturation_data(CASE_ALL), "after the core reset");
    check_saturations_exact(8, "SATURATIONS after the refold");
    $display("bench: core reset clears the count");

    // Pilot words do not count, even where the pilot product clips
    fill_pilot(32);
    setup_calibration(8'h04);
    reg_write(A_CORR + 16'd8, pack16(32767, 32767));
    clipped_pilots = 0;
    ci = 32767;
    cq = 32767;
    for (int n = 0; n < 128; n++) begin
      pi = hi_part(chirp_sample[n], 8);
      pq = lo_part(chirp_sample[n], 8);
      if (pi * ci - pq * cq + 32 >= 32768 * 64 || pi * ci - pq * cq + 32 < -32768 * 64 ||
          pi * cq + pq * ci + 32 >= 32768 * 64 || pi * cq + pq * ci + 32 < -32768 * 64) clipped_pilots++;
    end
    if (clipped_pilots == 0) fail("bench: no pilot word of the burst clips");
    reg_write(A_CTRL, 32'd3);
    for (int j = 0; j < 60; j++) send_sample(saturation_data(CASE_ALL));
    wait_cycles(100);
    guard_rise_at = cycle + 20;
    guard_fall_at = cycle + 20 + 360;
    stop = cycle + 400;
    while (cal_state < 2) begin
      if (cycle > stop) fail("bench: no pilot after the guard");
      @(edge_done);
    end
    wait_until(guard_fall_at + 4);
    wait_burst_idle(200, "pilot burst");
    if (bursts_aborted != 1) fail("bench: the short guard did not abort the burst");
    wait_sent("after the burst");
    expected = saturation_min;
    check_saturations_exact(expected, "SATURATIONS after a burst with clipped pilot words");
    $display("bench: burst on subcarrier 2 with %0d of its first 128 pilot words clipped; %0d data samples counted",
             clipped_pilots, expected);
    reg_write(A_CTRL, 32'd1);
    wait_cycles(40);
    check_irq_status("saturation");
  endtask

  // Model's workload: segments of samples under one beam, a strobe after each, and the count at each stop
  task automatic test_saturation_workload();
    logic [95:0] record;
    logic [31:0] data;
    longint count_target, checkpoints, samples;
    read_saturation_cases();
    power_on();
    for (int b = 0; b < 4; b++) write_row(b, saturation_rows[1 + b]);
    checkpoints = 0;
    samples = 0;
    for (int i = 0; i < 1239; i++) begin
      record = saturation_records[i];
      case (record[95:88])
        8'd4: reg_write(A_CORR + 16'(4 * record[87:80]), record[31:0]);
        8'd1: begin
          if (checkpoints == 0 && samples == 0) begin
            refold_now("workload refold");
            stream_mode = 2;
            reg_write(A_CTRL, 32'd1);
          end
          script_data.push_back(record[63:0]);
          script_beam.push_back(record[87:80]);
          samples++;
        end
        8'd2: begin
          count_target = accepted_count + script_data.size() + (next_tvalid ? 1 : 0);
          while (accepted_count < count_target) @(edge_done);
          strobe_schedule.push_back(cycle + 2);
          wait_cycles(3);
        end
        8'd3: begin
          wait_sent("workload");
          check_saturations_exact(longint'(record[79:64]), $sformatf("SATURATIONS at workload stop %0d", checkpoints));
          reg_read(A_IRQ_STATUS, data);
          if (data[IRQ_SATURATION] != (record[79:64] != 0))
            fail($sformatf("workload stop %0d: SATURATION %0d after %0d clipped samples", checkpoints, data[IRQ_SATURATION], record[79:64]));
          reg_write(A_IRQ_STATUS, 32'h80);
          reg_write(A_SATURATIONS, $urandom);
          check_saturations_exact(0, "SATURATIONS after a clear");
          $display("bench: workload stop %0d: %0d clipped samples", checkpoints, record[79:64]);
          checkpoints++;
        end
        default: fail($sformatf("bench: workload record %0d of kind %0d", i, record[95:88]));
      endcase
    end
    if (checkpoints != 12) fail("bench: workload has fewer stops than generated");
    check_underflows("saturation workload");
    check_irq_status("saturation workload");
    $display("bench: workload of %0d samples, %0d clipped samples counted", samples, saturation_seen);
  endtask

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    keep_going = $test$plusargs("keep_going");
    debug = $test$plusargs("debug");
    if ($value$plusargs("period_ns=%f", period_ns)) period_ps = longint'(period_ns * 1000.0);
    core_high_ps = period_ps / 2;
    core_low_ps = period_ps - core_high_ps;
    void'($urandom(seed));
    for (int k = 0; k < 8; k++) begin
      corr[k] = ONE;
      corr_first[k] = 1'b1;
      gain[k] = ONE;
    end
    for (int i = 0; i < 64; i++) expect_accept[i] = -1;
    for (int i = 0; i < 32; i++) accept_edge_ring[i] = -1;
    for (int i = 0; i < HIST; i++) begin
      hist_frame[i] = -1;
      hist_lane0[i] = 32'd0;
      hist_lane1[i] = 32'd0;
      hist_tready[i] = 1'b0;
      saturation_step[i] = 2'd0;
    end
    for (int r = 0; r < 256; r++) codebook_known[r] = 1'b0;
    for (int w = 0; w < 512; w++) pilot_known[w] = 1'b0;
    for (int s = 0; s < NS; s++) begin
      st_alive[s] = (s == 0);
      st_live[s] = 1'b0;
      st_valid[s][0] = 1'b0;
      st_valid[s][1] = 1'b0;
      st_act_valid[s] = 1'b0;
      st_copy_pending[s] = 1'b0;
      st_refold[s] = 0;
      st_queued[s] = 1'b0;
      st_swaps[s] = 0;
      st_last_swap[s] = 0;
      st_last_swap_max[s] = 0;
      st_irq[s] = 8'd0;
      for (int b = 0; b < 2; b++) for (int r = 0; r < 256; r++) st_known[s][b][r] = 1'b0;
    end
    for (int n = 0; n < 16; n++) stage[n] = 24'd0;
    $display("bench: test %s, core_clk period %0d ps, seed %0d", test_name, period_ps, seed);
    check_cases();
    fork
      core_clock_loop();
      rx_clock_loop();
      apb_clock_loop();
    join_none

    case (test_name)
      "workload": begin watchdog_us = 60; end
      "beams": begin watchdog_us = 120; end
      "strobe_gap": begin watchdog_us = 60; end
      "calibration": begin watchdog_us = 400; end
      "guard": begin watchdog_us = 250; end
      "rx": begin watchdog_us = 700; end
      "apb_reset": begin watchdog_us = 800; end
      "core_reset": begin watchdog_us = 300; end
      "registers": begin watchdog_us = 120; end
      "saturation": begin watchdog_us = 200; end
      "saturation_workload": begin watchdog_us = 100; end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "beams": test_beams();
      "strobe_gap": test_strobe_gap();
      "calibration": test_calibration();
      "guard": test_guard();
      "rx": test_rx();
      "apb_reset": test_apb_reset();
      "core_reset": test_core_reset();
      "registers": test_registers();
      "saturation": test_saturation();
      "saturation_workload": test_saturation_workload();
      default: ;
    endcase

    if (latency_seen >= 0) $display("FIGURE latency_cycles %0d", latency_seen);
    $display("bench: %0d samples, %0d bursts completed, %0d aborted, %0d APB accesses, %0d cycles", accepted_count,
             bursts_done, bursts_aborted, apb_accesses, cycle);
    if (errors > 0) begin
      $display("BENCH FAIL %0d mismatches", errors);
      $error("%0d mismatches", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
