module bromo_pec_model_test;

  import bromo_pec_model_pkg::*;

  int passed = 0;
  int failed = 0;
  bit fault = 0;

  function automatic void expect_value(string what, longint got, longint expected);
    if (got == expected) begin
      passed++;
    end else begin
      failed++;
      $display("MISMATCH %s: got %0d, expected %0d", what, got, expected);
    end
  endfunction

  function automatic tap_set_t plain_taps(int centre, int edge_tap, int corner_tap, int mod_base, int mod_fine, int mod_coarse);
    tap_set_t t;
    t = reset_tap_set();
    t.fine_centre = 10'(centre);
    t.fine_edge = 10'(edge_tap);
    t.fine_corner = 10'(corner_tap);
    t.mod_base = 12'(mod_base);
    t.mod_fine = 12'(mod_fine);
    t.mod_coarse = 12'(mod_coarse);
    return t;
  endfunction

  function automatic void fill(frame_model m, tap_set_t t, int g);
    foreach (m.taps[b]) m.taps[b] = t;
    foreach (m.gain[i]) m.gain[i] = g;
  endfunction

  // row y of a frame sits in band (y+1)/8, lane (y+1)%8
  function automatic int level_at(frame_model m, int y, int x);
    return m.level[m.gain_index((y + 1) / m.lanes, x, (y + 1) % m.lanes)];
  endfunction

  function automatic int error_at(frame_model m, int y, int x);
    return m.error_value[m.gain_index((y + 1) / m.lanes, x, (y + 1) % m.lanes)];
  endfunction

  // single dense pixel through the fine kernel
  task automatic fine_pixel_case();
    frame_model m;
    tap_set_t t;
    m = new(8, 1, 4);
    t = plain_taps(512, 128, 64, 'h400, 'h100, 0);
    fill(m, t, 'h800);
    m.set_density(3, 100, fault ? 201 : 200);
    m.compute();
    expect_value("fine F(3,100)", m.fine_sum(t, 3, 100), 102400);
    expect_value("fine F(4,101)", m.fine_sum(t, 4, 101), 12800);
    expect_value("factor M(3,100)", m.modulation(t, m.fine_sum(t, 3, 100), 0), 924);
    expect_value("level (3,100)", level_at(m, 3, 100), 1);
    expect_value("error (3,100)", error_at(m, 3, 100), -76);
    expect_value("error (3,101)", error_at(m, 3, 101), -34);
    expect_value("error (3,102)", error_at(m, 3, 102), -15);
    expect_value("error (4,99)", error_at(m, 4, 99), -15);
    expect_value("error (4,100)", error_at(m, 4, 100), -37);
    expect_value("level (2,100)", level_at(m, 2, 100), 0);
  endtask

  // coarse sums, interpolation and the factor it gives
  task automatic coarse_case();
    frame_model m;
    tap_set_t t;
    m = new(8, 2, 5);
    t = plain_taps(0, 0, 0, 'h400, 0, 'h100);
    t.coarse_tap[0] = 512;
    fill(m, t, 'h800);
    m.set_coarse(0, 0, 128);
    m.set_density(3, 4, 255);
    m.compute();
    expect_value("S(0,0)", m.get_coarse_sum(0, 0), 65536);
    expect_value("I(3,4)", m.interpolated_sum(3, 4), 16384);
    expect_value("I(7,0)", m.interpolated_sum(7, 0), 65536);
    expect_value("I(7,4)", m.interpolated_sum(7, 4), 32768);
    expect_value("I(-1,0)", m.interpolated_sum(-1, 0), 0);
    expect_value("M(3,4)", m.modulation(t, 0, 16384), 1008);
    expect_value("M(7,0)", m.modulation(t, 0, 65536), 960);
    expect_value("level (3,4)", level_at(m, 3, 4), 1);
    expect_value("error (3,4)", error_at(m, 3, 4), -5);

    // every coarse tap once, around C(1,5) = 100
    m = new(8, 2, 5);
    t = plain_taps(0, 0, 0, 'h400, 0, 0);
    for (int n = 0; n < 6; n++) t.coarse_tap[n] = 10'(n + 1);
    fill(m, t, 'h800);
    m.set_coarse(1, 5, 100);
    m.compute();
    expect_value("S(1,5) t0", m.get_coarse_sum(1, 5), 100);
    expect_value("S(0,5) t1", m.get_coarse_sum(0, 5), 200);
    expect_value("S(1,4) t1", m.get_coarse_sum(1, 4), 200);
    expect_value("S(0,6) t2", m.get_coarse_sum(0, 6), 300);
    expect_value("S(-1,5) t3", m.get_coarse_sum(-1, 5), 400);
    expect_value("S(1,3) t3", m.get_coarse_sum(1, 3), 400);
    expect_value("S(2,7) t4", m.get_coarse_sum(2, 7), 500);
    expect_value("S(0,3) t4", m.get_coarse_sum(0, 3), 500);
    expect_value("S(-1,3) t5", m.get_coarse_sum(-1, 3), 600);
    expect_value("S(1,8)", m.get_coarse_sum(1, 8), 0);
  endtask

  // lane 0 of band b lies on coarse row b-1 with weight 0, so S(b-2) must not reach it
  task automatic lane_zero_case();
    frame_model m;
    tap_set_t t;
    int row_level[7] = '{30, 220, 60, 250, 10, 180, 120};
    int differences;
    m = new(8, 4, 7);
    t = plain_taps(0, 0, 0, 'h300, 0, 'hA00);
    t.coarse_tap[0] = 768;
    t.coarse_tap[1] = 40;
    t.coarse_tap[3] = 20;
    fill(m, t, 'h800);
    for (int c = 0; c < 7; c++) begin
      for (int k = 0; k < COARSE_COLUMNS; k++) m.set_coarse(c, k, row_level[c] + (37 * k) % 24);
    end
    m.compute();
    for (int band = 2; band <= 4; band++) begin
      differences = 0;
      for (int k = 0; k < COARSE_COLUMNS; k++) begin
        if (m.get_coarse_sum(band - 2, k) == m.get_coarse_sum(band - 1, k)
            || m.get_coarse_sum(band - 1, k) == m.get_coarse_sum(band, k)
            || m.get_coarse_sum(band - 2, k) == m.get_coarse_sum(band, k))
          differences++;
      end
      expect_value($sformatf("columns where S(%0d), S(%0d) and S(%0d) are not all different", band - 2, band - 1, band),
                   differences, 0);
      differences = 0;
      for (int x = 0; x < COLUMNS; x++) begin
        longint expected;
        expected = ((8 - x % 8) * 8 * m.get_coarse_sum(band - 1, x / 8) + (x % 8) * 8 * m.get_coarse_sum(band - 1, x / 8 + 1)) >>> 6;
        if (m.interpolated_sum(8 * band - 1, x) != expected) differences++;
      end
      expect_value($sformatf("lane 0 of band %0d against S(%0d) alone", band, band - 1), differences, 0);
    end
  endtask

  // half-up rounding of the dose
  task automatic rounding_case();
    frame_model m;
    m = new(8, 1, 4);
    fill(m, plain_taps(0, 0, 0, 'h200, 0, 0), 'h800);
    m.set_gain(0, 20, 1, 'h7FF);
    m.set_density(0, 10, 1);
    m.set_density(0, 20, 1);
    m.compute();
    expect_value("error (0,10) half up", error_at(m, 0, 10), 1);
    expect_value("error (0,20) below half", error_at(m, 0, 20), 0);
  endtask

  // factor clamps and the largest dose
  task automatic clamp_case();
    frame_model m;
    tap_set_t t;
    m = new(8, 1, 4);
    t = plain_taps(1023, 0, 0, 0, 'h100, 0);
    expect_value("M clamp low", m.modulation(t, 1023 * 255, 0), 0);
    t = plain_taps(1023, 0, 0, 'hFFF, 'h800, 0);
    expect_value("M clamp high", m.modulation(t, 1023 * 255, 0), 4095);
    fill(m, t, 'hFFF);
    m.set_density(0, 0, 255);
    m.compute();
    expect_value("level at dose 2039", level_at(m, 0, 0), 8);
    expect_value("error at dose 2039", error_at(m, 0, 0), -9);
    expect_value("largest dose", m.dose_max, 2039);
  endtask

  // rows outside the frame leave as 0
  task automatic frame_edge_case();
    frame_model m;
    int sum_inside;
    int sum_outside;
    m = new(8, 1, 4);
    fill(m, plain_taps(1023, 0, 0, 'hFFF, 'h800, 0), 'hFFF);
    for (int x = 0; x < COLUMNS; x++) begin
      m.set_density(0, x, 255);
      m.set_density(7, x, 255);
    end
    m.compute();
    sum_inside = 0;
    sum_outside = 0;
    for (int x = 0; x < COLUMNS; x++) begin
      sum_inside += m.get_level(1, x, 0);
      sum_outside += m.get_level(0, x, 0);
      for (int lane = 1; lane < 8; lane++) sum_outside += m.get_level(1, x, lane);
    end
    expect_value("row -1 and rows 8 to 14", sum_outside, 0);
    expect_value("row 7 in the closing band", sum_inside > 0, 1);
    expect_value("row 0 level", m.get_level(0, 0, 1), 8);
  endtask

  // direct raster reference, sharing no code with the band model
  function automatic void direct_reference(int lanes, int bands, int density[][], int coarse[][],
                                           tap_set_t t, int gains[][], ref int levels[][]);
    int rows;
    int coarse_rows;
    int errors[][];
    rows = lanes * bands;
    coarse_rows = coarse.size();
    errors = new[lanes * (bands + 1) + 1];
    levels = new[lanes * (bands + 1)];
    foreach (errors[i]) begin
      errors[i] = new[COLUMNS + 2];
      for (int j = 0; j < errors[i].size(); j++) errors[i][j] = 0;
    end
    for (int y = -1; y < lanes * (bands + 1) - 1; y++) begin
      levels[y + 1] = new[COLUMNS];
      for (int x = 0; x < COLUMNS; x++) begin
        longint f;
        longint s_upper[2];
        longint s_lower[2];
        longint v_point[2];
        longint i_value;
        longint a;
        longint m_value;
        longint q;
        longint s;
        longint v;
        longint level;
        int d[3][3];
        if (y < 0 || y >= rows) begin
          levels[y + 1][x] = 0;
          continue;
        end
        for (int dy = -1; dy <= 1; dy++) begin
          for (int dx = -1; dx <= 1; dx++) begin
            int yy;
            int xx;
            yy = y + dy;
            xx = x + dx;
            d[dy + 1][dx + 1] = (yy < 0 || yy >= rows || xx < 0 || xx >= COLUMNS) ? 0 : density[yy][xx];
          end
        end
        f = t.fine_centre * d[1][1] + t.fine_edge * (d[0][1] + d[2][1] + d[1][0] + d[1][2])
            + t.fine_corner * (d[0][0] + d[0][2] + d[2][0] + d[2][2]);
        for (int side = 0; side < 2; side++) begin
          int k;
          k = x / 8 + side;
          if (k > 127) k = 127;
          s_upper[side] = 0;
          s_lower[side] = 0;
          for (int dc = -2; dc <= 2; dc++) begin
            for (int dk = -2; dk <= 2; dk++) begin
              int cu;
              int cl;
              int kk;
              int table_index[3][3];
              longint tap;
              table_index = '{'{0, 1, 3}, '{1, 2, 4}, '{3, 4, 5}};
              tap = t.coarse_tap[table_index[dc < 0 ? -dc : dc][dk < 0 ? -dk : dk]];
              cu = (y + 1) / 8 - 1 + dc;
              cl = (y + 1) / 8 + dc;
              kk = k + dk;
              if (kk >= 0 && kk < 128 && cu >= 0 && cu < coarse_rows) s_upper[side] += tap * coarse[cu][kk];
              if (kk >= 0 && kk < 128 && cl >= 0 && cl < coarse_rows) s_lower[side] += tap * coarse[cl][kk];
            end
          end
          v_point[side] = (8 - (y + 1) % 8) * s_upper[side] + ((y + 1) % 8) * s_lower[side];
        end
        i_value = ((8 - x % 8) * v_point[0] + (x % 8) * v_point[1]) / 64;
        a = (longint'(t.mod_base) * 262144 - (longint'($signed(t.mod_fine)) * f + longint'($signed(t.mod_coarse)) * i_value));
        a = a >= 0 ? a / 262144 : -((-a + 262143) / 262144);
        m_value = a < 0 ? 0 : (a > 4095 ? 4095 : a);
        q = (longint'(d[1][1]) * m_value * gains[x][(y + 1) % lanes] + 1048576) / 2097152;
        s = 7 * errors[y + 1][x] + 3 * errors[y][x + 2] + 5 * errors[y][x + 1] + errors[y][x];
        s = s >= 0 ? s / 16 : -((-s + 15) / 16);
        v = q + s;
        level = (v + 128) >= 0 ? (v + 128) / 256 : -1;
        if (level < 0) level = 0;
        if (level > 15) level = 15;
        v = v - 256 * level;
        errors[y + 1][x + 1] = int'(v < -128 ? -128 : (v > 127 ? 127 : v));
        levels[y + 1][x] = int'(level);
      end
    end
  endfunction

  // R4: band model against the raster reference at several lane counts
  task automatic lane_count_case(int lanes);
    int bands;
    int density[][];
    int coarse[][];
    int gains[][];
    int levels[][];
    frame_model m;
    tap_set_t t;
    int differences;
    int nonzero;
    bands = 3;
    m = new(lanes, bands, (lanes * bands) / 8 + 4);
    t = plain_taps(400 + $urandom_range(200), 60 + $urandom_range(40), $urandom_range(30),
                   'h500 + $urandom_range('h100), $urandom_range('h200), 'hE00 + $urandom_range('h100));
    for (int n = 0; n < 6; n++) t.coarse_tap[n] = 10'(20 + $urandom_range(60));
    density = new[lanes * bands];
    foreach (density[y]) begin
      density[y] = new[COLUMNS];
      for (int x = 0; x < density[y].size(); x++) begin
        density[y][x] = ((x / 37 + y / 5) % 3 == 0) ? 0 : $urandom_range(255);
        m.set_density(y, x, density[y][x]);
      end
    end
    coarse = new[m.coarse_rows];
    foreach (coarse[c]) begin
      coarse[c] = new[COARSE_COLUMNS];
      for (int k = 0; k < coarse[c].size(); k++) begin
        coarse[c][k] = (c < (lanes * bands + 7) / 8) ? $urandom_range(255) : 0;
        m.set_coarse(c, k, coarse[c][k]);
      end
    end
    gains = new[COLUMNS];
    foreach (gains[x]) begin
      gains[x] = new[lanes];
      for (int r = 0; r < gains[x].size(); r++) gains[x][r] = 'h700 + $urandom_range('h200);
    end
    foreach (m.taps[b]) m.taps[b] = t;
    for (int b = 0; b <= bands; b++) begin
      for (int x = 0; x < COLUMNS; x++) begin
        for (int r = 0; r < lanes; r++) m.set_gain(b, x, r, gains[x][r]);
      end
    end
    m.compute();
    direct_reference(lanes, bands, density, coarse, t, gains, levels);
    differences = 0;
    nonzero = 0;
    for (int y = -1; y < lanes * (bands + 1) - 1; y++) begin
      for (int x = 0; x < COLUMNS; x++) begin
        if (level_at(m, y, x) != levels[y + 1][x]) differences++;
        if (levels[y + 1][x] != 0) nonzero++;
      end
    end
    expect_value($sformatf("levels above 0 at %0d lanes", lanes), nonzero > lanes * bands * COLUMNS / 4, 1);
    expect_value($sformatf("band model against raster reference at %0d lanes", lanes), differences, 0);
  endtask

  // sequencer on a malformed stream
  task automatic sequencer_case();
    band_sequencer s;
    stream_beat_t beat;
    int index;
    int flags;
    s = new();
    index = 0;
    // band 0 without the first-band flag and a short header
    for (int j = 0; j < 40; j++) begin
      beat = '{data: 64'(j), user: 3'b001, last: 1'b0};
      s.take(index++, beat);
    end
    for (int x = 0; x < 700; x++) begin
      beat = '{data: 64'(x + 1), user: 3'b000, last: x == 699};
      s.take(index++, beat);
    end
    // band 1 closes the frame, late tlast
    for (int j = 0; j < 17; j++) begin
      beat = '{data: 64'hFF, user: 3'b101, last: 1'b0};
      s.take(index++, beat);
    end
    for (int x = 0; x < 1030; x++) begin
      beat = '{data: 64'(x), user: 3'b000, last: x == 1029};
      s.take(index++, beat);
    end
    s.flush(index);
    flags = 0;
    foreach (s.events[i]) flags |= 1 << s.events[i].flag;
    expect_value("sequencer flags", flags, (1 << IRQ_FRAME_ERR) | (1 << IRQ_HDR_SHORT) | (1 << IRQ_LAST_EARLY)
                 | (1 << IRQ_HDR_LONG) | (1 << IRQ_LAST_LATE));
    expect_value("sequencer frames", s.frames.size(), 1);
    expect_value("sequencer closed", s.frames[0].closed, 1);
    expect_value("sequencer bands", s.frames[0].bands(), 2);
    expect_value("coarse row 2 column 56", s.frames[0].model.get_coarse(2, 56), 39);
    expect_value("coarse missing from short header", s.frames[0].model.get_coarse(2, 64) + s.frames[0].model.get_coarse(2, 127), 0);
    expect_value("density after tlast early", s.frames[0].model.get_density(0, 700), 0);
    expect_value("density column 99", s.frames[0].model.get_density(0, 99), 100);
    expect_value("closing band start", s.frames[0].band_start_beat[2], 40 + 700 + 17 + 1023);
  endtask

  // stream beats of one frame: header rows as the band needs them, the last band carrying the next frame's row 0
  function automatic void frame_beats(ref stream_beat_t beats[$], input int density[][], input int coarse[][],
                                      input int next_row[], input bit seam_before, input bit seam_after,
                                      input bit first_flag, input bit full_header);
    int bands;
    bands = density.size() / 8;
    for (int b = 0; b < bands; b++) begin
      int rows[$];
      if (b == 0) begin
        if (!seam_before || full_header) rows.push_back(0);
        rows.push_back(1);
      end
      rows.push_back(b < bands - 1 ? b + 2 : -1);
      foreach (rows[n]) begin
        for (int j = 0; j < HEADER_BEATS; j++) begin
          stream_beat_t beat;
          for (int i = 0; i < 8; i++)
            beat.data[8 * i +: 8] = 8'(rows[n] < 0 ? next_row[8 * j + i] : coarse[rows[n]][8 * j + i]);
          beat.user = {b == bands - 1 && n == 0 && j == 0, b == 0 && first_flag && n == 0 && j == 0, 1'b1};
          beat.last = 0;
          beats.push_back(beat);
        end
      end
      for (int x = 0; x < COLUMNS; x++) begin
        stream_beat_t beat;
        for (int r = 0; r < 8; r++) beat.data[8 * r +: 8] = 8'(density[8 * b + r][x]);
        beat.user = {1'b0, seam_after && b == bands - 1 && x == COLUMNS - 1, 1'b0};
        beat.last = x == COLUMNS - 1;
        beats.push_back(beat);
      end
    end
  endfunction

  function automatic void random_frame(int bands, ref int density[][], ref int coarse[][]);
    density = new[8 * bands];
    foreach (density[y]) begin
      density[y] = new[COLUMNS];
      for (int x = 0; x < COLUMNS; x++) density[y][x] = ((x / 29 + y / 3) % 4 == 0) ? 0 : $urandom_range(255);
    end
    coarse = new[bands + 1];
    foreach (coarse[c]) begin
      coarse[c] = new[COARSE_COLUMNS];
      for (int k = 0; k < COARSE_COLUMNS; k++) coarse[c][k] = $urandom_range(255);
    end
  endfunction

  function automatic void random_row(ref int row[]);
    row = new[COARSE_COLUMNS];
    foreach (row[k]) row[k] = $urandom_range(255);
  endfunction

  function automatic band_sequencer sequence_beats(stream_beat_t beats[$]);
    band_sequencer s;
    s = new();
    foreach (beats[i]) s.take(i, beats[i]);
    s.flush(beats.size());
    return s;
  endfunction

  function automatic int event_flags(band_sequencer s);
    int flags;
    flags = 0;
    foreach (s.events[i]) flags |= 1 << s.events[i].flag;
    return flags;
  endfunction

  // gains that depend on column and lane only, kernels by output band
  function automatic void compute_frames(band_sequencer s, tap_set_t sets[$]);
    s.set_kernels(sets);
    foreach (s.frames[f]) begin
      frame_model m;
      m = s.frames[f].model;
      for (int b = 0; b <= m.bands; b++) begin
        for (int x = 0; x < COLUMNS; x++) begin
          for (int r = 0; r < 8; r++) m.set_gain(b, x, r, 'h700 + (97 * x + 31 * r) % 'h200);
        end
      end
      m.compute();
    end
  endfunction

  function automatic tap_set_t random_taps();
    tap_set_t t;
    t = plain_taps(300 + $urandom_range(300), 40 + $urandom_range(60), $urandom_range(30),
                   'h500 + $urandom_range('h200), $urandom_range('h200), 'hD00 + $urandom_range('h200));
    for (int n = 0; n < 6; n++) t.coarse_tap[n] = 10'(20 + $urandom_range(60));
    return t;
  endfunction

  // a seam against the same frames sent apart: lane 0 of the seam band is the closing band's lane 0 under the
  // closing frame's last kernel, lanes 1 to 7 are the first band's
  task automatic seam_case(int bands_before, int bands_after);
    int density_before[][];
    int coarse_before[][];
    int density_after[][];
    int coarse_after[][];
    int spare_row[];
    stream_beat_t joined[$];
    stream_beat_t apart[$];
    band_sequencer seam;
    band_sequencer plain;
    tap_set_t kernel_before;
    tap_set_t kernel_after;
    tap_set_t seam_sets[$];
    tap_set_t plain_sets[$];
    int seam_band;
    int lane_zero_differences;
    int other_differences;
    int lane_zero_levels;
    int carried_differences;
    string name;
    name = $sformatf("seam %0d|%0d", bands_before, bands_after);

    random_frame(bands_before, density_before, coarse_before);
    random_frame(bands_after, density_after, coarse_after);
    random_row(spare_row);
    frame_beats(joined, density_before, coarse_before, coarse_after[0], 0, 1, 1, 0);
    frame_beats(joined, density_after, coarse_after, spare_row, 1, 0, 1, 0);
    frame_beats(apart, density_before, coarse_before, coarse_after[0], 0, 0, 1, 0);
    frame_beats(apart, density_after, coarse_after, spare_row, 0, 0, 1, 0);
    seam = sequence_beats(joined);
    plain = sequence_beats(apart);
    expect_value({name, " stream flags"}, event_flags(seam), 0);
    expect_value({name, " frames"}, seam.frames.size(), 2);
    expect_value({name, " seam flags"}, {seam.frames[0].seam_after, seam.frames[0].closed, seam.frames[1].seam_before,
                                         seam.frames[1].closed}, 4'b1011);
    expect_value({name, " seam band header beats"}, seam.frames[1].column_beat[0] - seam.frames[1].band_start_beat[0],
                 SEAM_HEADER_BEATS);
    expect_value({name, " seam band start"}, seam.frames[0].band_start_beat[bands_before], seam.frames[1].band_start_beat[0]);
    carried_differences = 0;
    for (int k = 0; k < COARSE_COLUMNS; k++) begin
      if (seam.frames[1].model.get_coarse(0, k) != coarse_after[0][k]) carried_differences++;
      if (seam.frames[0].model.get_coarse(bands_before + 1, k) != 0) carried_differences++;
    end
    expect_value({name, " carried row 0 and row N+1"}, carried_differences, 0);

    // kernels differ in every field, committed between the frames; the closing band apart takes no commit
    kernel_before = random_taps();
    kernel_after = random_taps();
    for (int b = 0; b < bands_before; b++) begin
      seam_sets.push_back(kernel_before);
      plain_sets.push_back(kernel_before);
    end
    plain_sets.push_back(kernel_before);
    for (int b = 0; b <= bands_after; b++) begin
      seam_sets.push_back(kernel_after);
      plain_sets.push_back(kernel_after);
    end
    compute_frames(seam, seam_sets);
    compute_frames(plain, plain_sets);
    expect_value({name, " last row under the last band's kernel"}, seam.frames[0].model.taps[bands_before] == kernel_before, 1);

    seam_band = 0;
    lane_zero_differences = 0;
    other_differences = 0;
    lane_zero_levels = 0;
    for (int b = 0; b < bands_before; b++) begin
      for (int x = 0; x < COLUMNS; x++)
        if (seam.frames[0].output_beat(b, x) != plain.frames[0].output_beat(b, x)) other_differences++;
    end
    for (int b = 0; b <= bands_after; b++) begin
      for (int x = 0; x < COLUMNS; x++) begin
        logic [63:0] got;
        logic [63:0] expected;
        got = seam.frames[1].output_beat(b, x);
        expected = plain.frames[1].output_beat(b, x);
        if (b == 0) begin
          if (got[3:0] != plain.frames[0].output_beat(bands_before, x)[3:0]) lane_zero_differences++;
          if (got[3:0] != 0) lane_zero_levels++;
          if (got[31:4] != expected[31:4]) other_differences++;
        end else if (got != expected) begin
          other_differences++;
        end
      end
    end
    expect_value({name, " lane 0 of the seam band against the closing band"}, lane_zero_differences, 0);
    expect_value({name, " lanes 1 to 7 and the other bands against the frames apart"}, other_differences, 0);
    expect_value({name, " lane 0 of the seam band has levels above 0"}, lane_zero_levels > 100, 1);
    expect_value({name, " FRAME_DONE of the closing frame"}, seam.frame_done_beat(0), (bands_before + 1) * COLUMNS - 1);
    expect_value({name, " FRAME_DONE of the next frame"}, seam.frame_done_beat(1),
                 (bands_before + bands_after + 1) * COLUMNS - 1);
    expect_value({name, " output bands"}, seam.output_base(2), bands_before + bands_after + 1);

    // the seam band's kernel would change lane 0; coarse taps of the seam band would not
    begin
      tap_set_t mixed;
      int changed;
      int unchanged;
      frame_model m;
      m = seam.frames[0].model;
      m.taps[bands_before] = kernel_after;
      m.compute();
      changed = 0;
      for (int x = 0; x < COLUMNS; x++)
        if (seam.frames[1].output_beat(0, x)[3:0] != plain.frames[0].output_beat(bands_before, x)[3:0]) changed++;
      mixed = kernel_before;
      mixed.coarse_tap = kernel_after.coarse_tap;
      m.taps[bands_before] = mixed;
      m.compute();
      unchanged = 0;
      for (int x = 0; x < COLUMNS; x++)
        if (seam.frames[1].output_beat(0, x)[3:0] != plain.frames[0].output_beat(bands_before, x)[3:0]) unchanged++;
      expect_value({name, " lane 0 moves with the fine taps and coefficients of its band's set"}, changed > 0, 1);
      expect_value({name, " lane 0 ignores the seam band's coarse taps"}, unchanged, 0);
    end
  endtask

  // the last band's carried row without a seam: not row N+1 and not the next frame's row 0
  task automatic carried_row_case();
    int density_first[][];
    int coarse_first[][];
    int density_next[][];
    int coarse_next[][];
    int carried[];
    int zero_row[];
    stream_beat_t with_row[$];
    stream_beat_t without_row[$];
    band_sequencer s;
    band_sequencer reference;
    tap_set_t sets[$];
    int differences;
    random_frame(2, density_first, coarse_first);
    random_frame(1, density_next, coarse_next);
    random_row(carried);
    zero_row = new[COARSE_COLUMNS];
    foreach (zero_row[k]) zero_row[k] = 0;
    frame_beats(with_row, density_first, coarse_first, carried, 0, 0, 1, 0);
    frame_beats(with_row, density_next, coarse_next, zero_row, 0, 0, 1, 0);
    frame_beats(without_row, density_first, coarse_first, zero_row, 0, 0, 1, 0);
    frame_beats(without_row, density_next, coarse_next, zero_row, 0, 0, 1, 0);
    s = sequence_beats(with_row);
    reference = sequence_beats(without_row);
    for (int n = 0; n < 5; n++) sets.push_back(random_taps());
    compute_frames(s, sets);
    compute_frames(reference, sets);
    expect_value("carried row without a seam: flags", event_flags(s), 0);
    expect_value("carried row without a seam: frames closed", s.frames[0].closed + s.frames[1].closed, 2);
    differences = 0;
    foreach (s.frames[f]) begin
      for (int b = 0; b < s.frames[f].output_bands(); b++) begin
        for (int x = 0; x < COLUMNS; x++) if (s.frames[f].output_beat(b, x) != reference.frames[f].output_beat(b, x)) differences++;
      end
    end
    for (int k = 0; k < COARSE_COLUMNS; k++) if (s.frames[1].model.get_coarse(0, k) != coarse_next[0][k]) differences++;
    expect_value("carried row without a seam: levels and the next row 0", differences, 0);

    // a seam waiting at the end of the stream keeps the last row and STATUS bit 0
    without_row.delete();
    frame_beats(without_row, density_first, coarse_first, carried, 0, 1, 1, 0);
    s = sequence_beats(without_row);
    expect_value("waiting seam: output bands", s.frames[0].output_bands(), 2);
    expect_value("waiting seam: FRAME_DONE", s.frame_done_beat(0), -1);
    expect_value("waiting seam: STATUS bit 0", s.frame_flag(), 1);
    expect_value("after a closing band: STATUS bit 0", reference.frame_flag(), 0);
  endtask

  // a seam band without the first-band flag, and one with a 48-beat header
  task automatic seam_malformed_case();
    int density_first[][];
    int coarse_first[][];
    int density_next[][];
    int coarse_next[][];
    stream_beat_t beats[$];
    band_sequencer s;
    int differences;
    random_frame(1, density_first, coarse_first);
    random_frame(1, density_next, coarse_next);
    frame_beats(beats, density_first, coarse_first, coarse_next[0], 0, 1, 1, 0);
    frame_beats(beats, density_next, coarse_next, coarse_first[0], 1, 1, 0, 0);
    frame_beats(beats, density_first, coarse_first, coarse_first[0], 1, 0, 1, 1);
    s = sequence_beats(beats);
    expect_value("malformed seams: events", s.events.size(), 1 + HEADER_BEATS);
    expect_value("malformed seams: FRAME_ERR at the second band", s.events[0].flag * 10000 + s.events[0].beat,
                 IRQ_FRAME_ERR * 10000 + FIRST_HEADER_BEATS + COLUMNS);
    expect_value("malformed seams: HDR_LONG at the third band's beat 33",
                 s.events[1].flag * 10000 + s.events[1].beat,
                 IRQ_HDR_LONG * 10000 + FIRST_HEADER_BEATS + 2 * COLUMNS + SEAM_HEADER_BEATS + SEAM_HEADER_BEATS);
    expect_value("malformed seams: frames at seams", s.frames.size() * 100 + s.frames[1].seam_before * 10
                 + s.frames[2].seam_before, 311);
    differences = 0;
    for (int k = 0; k < COARSE_COLUMNS; k++) begin
      if (s.frames[1].model.get_coarse(0, k) != coarse_next[0][k]) differences++;
      if (s.frames[1].model.get_coarse(1, k) != coarse_next[1][k]) differences++;
      // the 48-beat header's rows 0 and 1 stand in for rows 1 and 2
      if (s.frames[2].model.get_coarse(0, k) != coarse_first[0][k]) differences++;
      if (s.frames[2].model.get_coarse(1, k) != coarse_first[0][k]) differences++;
      if (s.frames[2].model.get_coarse(2, k) != 0) differences++;
    end
    expect_value("malformed seams: coarse rows", differences, 0);
  endtask

  initial begin
    void'($urandom(1));
    fault = $test$plusargs("model_fault");
    if (fault) $display("deliberate fault: density of the fine pixel case is off by one");
    fine_pixel_case();
    coarse_case();
    lane_zero_case();
    rounding_case();
    clamp_case();
    frame_edge_case();
    sequencer_case();
    seam_case(2, 1);
    seam_case(1, 2);
    seam_case(1, 1);
    seam_case(3, 2);
    carried_row_case();
    seam_malformed_case();
    lane_count_case(6);
    lane_count_case(8);
    lane_count_case(10);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("model self-test failed");
    else $display("MODEL PASS");
    $finish;
  end

endmodule
