// ============================================================================
// rlm_model.sv
// Bitmap reference model of the RLM engine
// ============================================================================

`timescale 1ns / 1ps

package rlm_model;

  // --------------------------------------------------------------------------
  // Sizes and word fields
  // --------------------------------------------------------------------------

  localparam int LINE_PIXELS  = 16384;
  localparam int MAX_RUNS     = 512;
  localparam int ROW_BANKS    = 9;
  localparam int MAX_SEGMENTS = rlm_pkg::LEAVES;  // one per leaf stream
  localparam int SLOT_WORDS   = 16;
  localparam int STORE_WORDS  = 256;

  localparam int ROW_END   = 31;
  localparam int EMPTY     = 30;
  localparam int VALID     = 30;
  localparam int FRAME_END = 29;
  localparam int DENSE     = 28;

  localparam bit [31:0] FLAG_BITS = 32'hF000_0000;

  typedef bit [LINE_PIXELS-1:0] row_t;

  typedef struct {
    int first;
    int last;
  } run_t;

  typedef run_t run_list_t[$];

  typedef struct {
    int offset;
    int left;
    int right;
  } segment_t;

  typedef struct {
    bit [31:0] value;
    bit [31:0] care;
  } word_t;

  // --------------------------------------------------------------------------
  // Row conversions
  // --------------------------------------------------------------------------

  function automatic row_t line_mask(int width);
    row_t mask = '0;
    for (int x = 0; x < width; x++) begin
      mask[x] = 1'b1;
    end
    return mask;
  endfunction

  function automatic row_t row_of_runs(run_list_t runs);
    row_t row = '0;
    foreach (runs[k]) begin
      for (int x = runs[k].first; x <= runs[k].last; x++) begin
        row[x] = 1'b1;
      end
    end
    return row;
  endfunction

  // Maximal runs of the row within columns 0 to width-1
  function automatic run_list_t runs_of_row(row_t row, int width);
    run_list_t runs;
    int start = -1;
    for (int x = 0; x <= width; x++) begin
      bit pixel = (x < width) ? row[x] : 1'b0;
      if (pixel && start < 0) begin
        start = x;
      end
      if (!pixel && start >= 0) begin
        runs.push_back('{first: start, last: x - 1});
        start = -1;
      end
    end
    return runs;
  endfunction

  function automatic int gaps_of_row(row_t row, int width);
    run_list_t gaps = runs_of_row(~row, width);
    return gaps.size();
  endfunction

  // --------------------------------------------------------------------------
  // Element from the register fields
  // --------------------------------------------------------------------------

  class element;
    bit       erode;
    int       width;
    int       height;
    int       origin;
    segment_t segments[$];
    bit       bad;

    function new(bit [31:0] mode_value, bit [31:0] last_column_value, bit [31:0] element_value,
                 bit [31:0] slot_words[SLOT_WORDS]);
      int count;
      int height_m1;
      int origin_in;

      count     = int'(element_value[4:0]);
      height_m1 = int'(element_value[10:8]);
      origin_in = int'(element_value[14:12]);
      erode     = mode_value[0];
      width     = int'(last_column_value[13:0]) + 1;
      height    = height_m1 + 1;
      origin    = (origin_in > height_m1) ? height_m1 : origin_in;
      bad       = (count > MAX_SEGMENTS) || (origin_in > height_m1);
      if (count > MAX_SEGMENTS) begin
        count = MAX_SEGMENTS;
      end

      for (int k = 0; k < count; k++) begin
        int offset = int'(slot_words[k][30:28]);
        if (offset > height_m1) begin
          bad = 1'b1;
        end else begin
          segments.push_back('{offset: offset,
                               left:   int'(slot_words[k][27:14]),
                               right:  int'(slot_words[k][13:0])});
        end
      end
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Prefix counts of one input row
  // --------------------------------------------------------------------------

  class line_counts;
    int ones[];
    int runs;
    int gaps;
    bit dense;

    function new(row_t row, int width, int run_count, bit row_dense);
      ones = new[width + 1];
      ones[0] = 0;
      for (int x = 0; x < width; x++) begin
        ones[x + 1] = ones[x] + int'(row[x]);
      end
      runs  = run_count;
      gaps  = gaps_of_row(row, width);
      dense = row_dense;
    endfunction

    // Ones in columns first to last, both within the line
    function int count(int first, int last);
      return ones[last + 1] - ones[first];
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // One frame: input beats, result rows and output words
  // --------------------------------------------------------------------------

  class frame;
    element      shape;

    // Input as accepted
    row_t        rows[$];
    int          run_counts[$];
    bit          dense[$];
    bit          run_error;
    bit          dense_error;

    // Result
    row_t        result[$];
    bit          result_dense[$];
    int          candidates[$];
    int          bank_candidates[$];
    int          total_candidates;

    function new(element frame_shape);
      shape = frame_shape;
    endfunction

    // Rows as the input port accepts them
    function void take_beats(bit [31:0] beats[$]);
      row_t row   = '0;
      int   count = 0;
      int   previous_last = -1;
      bit   row_dense = 1'b0;

      foreach (beats[k]) begin
        bit [31:0] beat   = beats[k];
        bit        ends   = beat[ROW_END] || beat[FRAME_END];
        int        first  = int'(beat[27:14]);
        int        last   = int'(beat[13:0]);

        if (!beat[EMPTY]) begin
          if (first > last || last >= shape.width || first <= previous_last) begin
            run_error = 1'b1;
          end else if (count == MAX_RUNS) begin
            row_dense     = 1'b1;
            dense_error   = 1'b1;
            previous_last = last;
          end else begin
            for (int x = first; x <= last; x++) begin
              row[x] = 1'b1;
            end
            count++;
            previous_last = last;
          end
        end

        if (ends) begin
          rows.push_back(row);
          run_counts.push_back(count);
          dense.push_back(row_dense);
          row           = '0;
          count         = 0;
          previous_last = -1;
          row_dense     = 1'b0;
        end
      end
    endfunction

    // Dilation and erosion pixel by pixel, each window counted from prefix sums
    function void compute();
      int         height = rows.size();
      int         width  = shape.width;
      row_t       full_line = line_mask(width);
      line_counts counts[$];

      foreach (rows[r]) begin
        line_counts line = new(rows[r], width, run_counts[r], dense[r]);
        counts.push_back(line);
      end

      result.delete();
      result_dense.delete();
      candidates.delete();
      bank_candidates.delete();
      total_candidates = 0;

      for (int y = 0; y < height; y++) begin
        row_t out        = shape.erode ? full_line : '0;
        bit   out_dense  = 1'b0;
        int   row_count  = 0;
        int   per_bank[ROW_BANKS] = '{default: 0};
        int   bank_most  = 0;

        foreach (shape.segments[i]) begin
          segment_t segment = shape.segments[i];
          int source = shape.erode ? y - shape.origin + segment.offset
                                   : y + shape.origin - segment.offset;
          line_counts line;

          // Rows outside the frame add nothing in either mode
          if (source < 0 || source >= height) begin
            continue;
          end
          line = counts[source];
          out_dense |= line.dense;
          row_count += shape.erode ? line.gaps : line.runs;
          per_bank[source % ROW_BANKS] += shape.erode ? line.gaps : line.runs;

          for (int x = 0; x < width; x++) begin
            if (shape.erode) begin
              int first = (x - segment.left  < 0)     ? 0         : x - segment.left;
              int last  = (x + segment.right >= width) ? width - 1 : x + segment.right;
              if (line.count(first, last) != last - first + 1) begin
                out[x] = 1'b0;
              end
            end else begin
              int first = (x - segment.right < 0)     ? 0         : x - segment.right;
              int last  = (x + segment.left >= width) ? width - 1 : x + segment.left;
              if (line.count(first, last) != 0) begin
                out[x] = 1'b1;
              end
            end
          end
        end

        result.push_back(out);
        result_dense.push_back(out_dense);
        foreach (per_bank[bank]) begin
          bank_most = (per_bank[bank] > bank_most) ? per_bank[bank] : bank_most;
        end
        candidates.push_back(row_count);
        bank_candidates.push_back(bank_most);
        total_candidates += row_count;
      end
    endfunction

    // Output words in stream order, with the bits that a check compares
    function void output_words(ref word_t words[$]);
      int height = result.size();
      for (int y = 0; y < height; y++) begin
        run_list_t runs       = runs_of_row(result[y], shape.width);
        bit        last_row   = (y == height - 1);
        bit [31:0] row_flags  = 32'h0;

        row_flags[ROW_END]   = 1'b1;
        row_flags[FRAME_END] = last_row;
        row_flags[DENSE]     = result_dense[y];

        if (runs.size() == 0) begin
          words.push_back('{value: row_flags, care: FLAG_BITS});
        end
        foreach (runs[k]) begin
          bit [31:0] word = 32'h0;
          word[VALID]  = 1'b1;
          word[27:14]  = runs[k].first[13:0];
          word[13:0]   = runs[k].last[13:0];
          if (k == runs.size() - 1) begin
            word |= row_flags;
          end
          words.push_back('{value: word, care: 32'hFFFF_FFFF});
        end
      end
    endfunction
  endclass

endpackage
