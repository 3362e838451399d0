// ============================================================================
// rlm_tb_model_check.svh
// Hand-worked cases of the reference model
// ============================================================================

  function automatic string runs_text(run_list_t runs);
    string text = "";
    foreach (runs[k]) begin
      text = {text, $sformatf("[%0d,%0d]", runs[k].first, runs[k].last)};
    end
    return (text == "") ? "none" : text;
  endfunction

  function automatic run_list_t runs_of(int pairs[$]);
    run_list_t runs;
    for (int k = 0; k + 1 < pairs.size(); k += 2) begin
      runs.push_back('{first: pairs[k], last: pairs[k + 1]});
    end
    return runs;
  endfunction

  // One frame through the model, compared row by row
  function automatic void model_case(string name, bit erode, int width, int height, int origin,
                                     int fields[$], run_list_t rows[$],
                                     run_list_t expected[$], int candidates[$]);
    bit [31:0] slot_words[SLOT_WORDS];
    bit [31:0] beats[$];
    bit [31:0] shape_word = element_word(fields.size() / 3, height, origin, 0);
    element    shape;
    frame      model;

    for (int k = 0; k < SLOT_WORDS; k++) begin
      slot_words[k] = '0;
    end
    for (int k = 0; k + 2 < fields.size(); k += 3) begin
      slot_words[k / 3] = {1'b0, 3'(fields[k]), 14'(fields[k + 1]), 14'(fields[k + 2])};
    end
    shape = new(32'(erode), 32'(width - 1), shape_word, slot_words);
    model = new(shape);
    beats_of_rows(rows, beats);
    model.take_beats(beats);
    model.compute();

    foreach (expected[y]) begin
      run_list_t got = runs_of_row(model.result[y], width);
      if (runs_text(got) != runs_text(expected[y])) begin
        fail($sformatf("model case %s row %0d gives %s, expected %s", name, y, runs_text(got), runs_text(expected[y])));
      end
      if (model.candidates[y] != candidates[y]) begin
        fail($sformatf("model case %s row %0d counts %0d candidates, expected %0d", name, y, model.candidates[y], candidates[y]));
      end
    end
  endfunction

  function automatic void check_model();
    run_list_t rows[$];
    run_list_t expected[$];
    bit [31:0] beats[$];
    bit [31:0] slot_words[SLOT_WORDS];
    bit [31:0] shape_word;
    element    shape;
    frame      model;

    // Widening and clipping, one row
    rows     = '{runs_of('{0, 1, 3, 4, 11, 11, 15, 15})};
    expected = '{runs_of('{0, 6, 10, 15})};
    model_case("widen", 1'b0, 16, 1, 0, '{0, 1, 2}, rows, expected, '{4});

    // Dilation reads row y + o - d, and rows outside the frame add nothing
    rows     = '{runs_of('{2, 3}), runs_of('{5, 6}), runs_of('{8, 8})};
    expected = '{runs_of('{2, 3, 5, 6}), runs_of('{5, 6, 8, 8}), runs_of('{8, 8})};
    model_case("rows", 1'b0, 16, 2, 1, '{0, 0, 0, 1, 0, 0}, rows, expected, '{2, 2, 1});

    // Abutting runs give one output run but two candidates
    rows     = '{runs_of('{1, 2, 3, 4})};
    expected = '{runs_of('{1, 4})};
    model_case("abutting", 1'b0, 16, 1, 0, '{0, 0, 0}, rows, expected, '{2});

    // Erosion, columns outside the line count as 1
    rows     = '{runs_of('{2, 8, 10, 15})};
    expected = '{runs_of('{3, 7, 11, 15})};
    model_case("erode", 1'b1, 16, 1, 0, '{0, 1, 1}, rows, expected, '{2});

    // Erosion reads row y - o + d, and rows outside the frame count as 1
    rows     = '{runs_of('{0, 9}), runs_of('{4, 15})};
    expected = '{runs_of('{4, 9}), runs_of('{4, 15})};
    model_case("erode rows", 1'b1, 16, 2, 0, '{0, 0, 0, 1, 0, 0}, rows, expected, '{2, 1});

    // No segment: empty in dilation, full in erosion
    rows     = '{runs_of('{3, 5})};
    expected = '{runs_of('{})};
    model_case("none dilate", 1'b0, 16, 1, 0, '{}, rows, expected, '{0});
    expected = '{runs_of('{0, 15})};
    model_case("none erode", 1'b1, 16, 1, 0, '{}, rows, expected, '{0});

    // Erosion of an empty row with the window clipped at both ends
    rows     = '{runs_of('{})};
    expected = '{runs_of('{})};
    model_case("erode empty", 1'b1, 8, 1, 0, '{0, 3, 3}, rows, expected, '{1});

    // Malformed and surplus runs are dropped as they arrive
    slot_words = '{default: 32'h0};
    shape_word = element_word(1, 1, 0, 0);
    shape = new(32'h0, 32'd99, shape_word, slot_words);
    model = new(shape);
    beats = '{{4'b0000, 14'd10, 14'd20}, {4'b0000, 14'd15, 14'd30}, {4'b0000, 14'd40, 14'd35},
              {4'b0100, 14'd0, 14'd0}, {4'b0000, 14'd50, 14'd60}, {4'b1000, 14'd61, 14'd100},
              {4'b0010, 14'd5, 14'd5}};
    model.take_beats(beats);
    model.compute();
    if (runs_text(runs_of_row(model.result[0], 100)) != "[10,20][50,60]" || !model.run_error
        || runs_text(runs_of_row(model.result[1], 100)) != "[5,5]" || model.run_counts[0] != 2) begin
      fail($sformatf("model case malformed gives %s and %s", runs_text(runs_of_row(model.result[0], 100)),
                     runs_text(runs_of_row(model.result[1], 100))));
    end

    // Element fields out of range are clamped and flagged
    slot_words = '{default: 32'h0};
    slot_words[0] = {1'b0, 3'd2, 14'd1, 14'd1};
    slot_words[1] = {1'b0, 3'd1, 14'd1, 14'd1};
    shape_word = element_word(2, 2, 5, 0);
    shape = new(32'h0, 32'h3FFF, shape_word, slot_words);
    if (!shape.bad || shape.origin != 1 || shape.segments.size() != 1 || shape.segments[0].offset != 1) begin
      fail("model case element clamping");
    end

    check_model_duality();
  endfunction

  // Erosion equals the complement of dilating the complement by the reflected element
  function automatic void check_model_duality();
    for (int trial = 0; trial < 20; trial++) begin
      int        width  = random_range(1, 40);
      int        height = random_range(1, 4);
      int        count  = random_range(0, 4);
      int        origin = random_range(0, height - 1);
      int        rows   = random_range(1, 6);
      bit [31:0] slot_words[SLOT_WORDS];
      bit [31:0] mirror_words[SLOT_WORDS];
      bit [31:0] direct_word;
      bit [31:0] mirror_word;
      bit [31:0] beats[$];
      bit [31:0] complement_beats[$];
      run_list_t image[$];
      run_list_t complement[$];
      element    direct_shape;
      element    mirror_shape;
      frame      direct;
      frame      mirror;

      slot_words   = '{default: 32'h0};
      mirror_words = '{default: 32'h0};
      for (int k = 0; k < count; k++) begin
        int offset = random_range(0, height - 1);
        int left   = random_range(0, 6);
        int right  = random_range(0, 6);
        slot_words[k]   = {1'b0, 3'(offset), 14'(left), 14'(right)};
        mirror_words[k] = {1'b0, 3'(height - 1 - offset), 14'(right), 14'(left)};
      end
      for (int r = 0; r < rows; r++) begin
        image.push_back(random_row(width, random_range(0, width / 3 + 1), 4));
        complement.push_back(runs_of_row(~row_of_runs(image[r]), width));
      end
      beats_of_rows(image, beats);
      beats_of_rows(complement, complement_beats);

      direct_word  = element_word(count, height, origin, 0);
      mirror_word  = element_word(count, height, height - 1 - origin, 0);
      direct_shape = new(32'h1, 32'(width - 1), direct_word, slot_words);
      mirror_shape = new(32'h0, 32'(width - 1), mirror_word, mirror_words);
      direct = new(direct_shape);
      mirror = new(mirror_shape);
      direct.take_beats(beats);
      mirror.take_beats(complement_beats);
      direct.compute();
      mirror.compute();

      for (int r = 0; r < rows; r++) begin
        if ((direct.result[r] ^ ~mirror.result[r]) & line_mask(width)) begin
          fail($sformatf("model duality trial %0d row %0d: erosion %s, complement of dilation %s", trial, r,
                         runs_text(runs_of_row(direct.result[r], width)),
                         runs_text(runs_of_row(~mirror.result[r], width))));
        end
      end
    end
  endfunction
