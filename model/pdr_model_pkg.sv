// ============================================================================
// pdr_model_pkg.sv  Transaction-level reference model of the slice
// ============================================================================

package pdr_model_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int PLANE_SIZE   = 34;
  localparam int PLANE_LIMIT  = 544;
  localparam int CORE_SIZE    = 32;
  localparam int ROW_WORDS    = 5;
  localparam int PLANE_WORDS  = 170;
  localparam int TILE_RECORDS = 256;
  localparam int TILE_BEATS   = 256;
  localparam int FAULT_WORDS  = 256;
  localparam int PASSES       = 4;
  localparam int PASS_LIMIT   = 127;
  localparam int DOSE_LIMIT   = 255;

  typedef logic signed [127:0] wide_t;
  typedef logic [63:0]         record_t;
  typedef logic [127:0]        beat_t;

  typedef struct {
    int y_bottom;
    int y_top;
    int x_left_bottom;
    int x_right_bottom;
    int x_left_top;
    int x_right_top;
    bit last;
    bit empty;
  } figure_t;

  typedef enum int {
    KIND_FIGURE,
    KIND_EMPTY,
    KIND_MALFORMED,
    KIND_DROPPED
  } record_kind_e;

  // Pixels whose exact area hit k + 1/2 or a whole pixel, over the whole run
  int stat_ties = 0;
  int stat_full = 0;

  // ==========================================================================
  // Records
  // ==========================================================================
  function automatic record_t pack_record(int y_bottom, int y_top,
                                          int x_left_bottom, int x_right_bottom,
                                          int x_left_top, int x_right_top,
                                          bit last = 0, bit empty = 0);
    record_t record;
    record         = '0;
    record[9:0]    = y_bottom[9:0];
    record[19:10]  = y_top[9:0];
    record[29:20]  = x_left_bottom[9:0];
    record[39:30]  = x_right_bottom[9:0];
    record[49:40]  = x_left_top[9:0];
    record[59:50]  = x_right_top[9:0];
    record[60]     = last;
    record[61]     = empty;
    return record;
  endfunction

  function automatic figure_t unpack_record(record_t record);
    figure_t figure;
    figure.y_bottom       = int'(record[9:0]);
    figure.y_top          = int'(record[19:10]);
    figure.x_left_bottom  = int'(record[29:20]);
    figure.x_right_bottom = int'(record[39:30]);
    figure.x_left_top     = int'(record[49:40]);
    figure.x_right_top    = int'(record[59:50]);
    figure.last           = record[60];
    figure.empty          = record[61];
    return figure;
  endfunction

  function automatic bit is_malformed(figure_t figure);
    if (figure.y_bottom > PLANE_LIMIT || figure.y_top > PLANE_LIMIT ||
        figure.x_left_bottom > PLANE_LIMIT || figure.x_right_bottom > PLANE_LIMIT ||
        figure.x_left_top > PLANE_LIMIT || figure.x_right_top > PLANE_LIMIT) begin
      return 1;
    end
    if (figure.y_top <= figure.y_bottom) begin
      return 1;
    end
    if (figure.x_left_bottom > figure.x_right_bottom || figure.x_left_top > figure.x_right_top) begin
      return 1;
    end
    return 0;
  endfunction

  function automatic record_kind_e classify(record_t record, int index);
    figure_t figure;
    figure = unpack_record(record);
    if (index >= TILE_RECORDS) begin
      return KIND_DROPPED;
    end
    if (figure.empty) begin
      return KIND_EMPTY;
    end
    if (is_malformed(figure)) begin
      return KIND_MALFORMED;
    end
    return KIND_FIGURE;
  endfunction

  // ==========================================================================
  // Fault map and stripe order
  // ==========================================================================
  // Fault-map word and bit of a core pixel
  function automatic int fault_address(int parity, int x, int y);
    return (parity << 7) | (y << 2) | (x >> 3);
  endfunction

  function automatic logic [3:0] fault_bits(logic [31:0] word, int x);
    return word[4*(x%8) +: 4];
  endfunction

  function automatic int beat_index(int pass, int y, int x);
    return (pass << 6) | (y << 1) | (x >> 4);
  endfunction

  function automatic int beat_byte(int x);
    return x % 16;
  endfunction

  // ==========================================================================
  // Coverage by polygon clipping
  // ==========================================================================
  // The trapezoid is clipped to the pixel square and its area taken by the
  // shoelace formula. Every coordinate is scaled by height x |dx left| x
  // |dx right|, which is a multiple of every denominator that an edge crossing
  // can produce, so all vertices stay integers and each division is exact.
  class pdr_polygon;
    wide_t x[12];
    wide_t y[12];
    int    count;

    function void clip(bit on_y, wide_t bound, bit keep_above);
      wide_t new_x[12];
      wide_t new_y[12];
      int    new_count;
      new_count = 0;

      for (int i = 0; i < count; i++) begin
        int    previous;
        bit    current_inside;
        bit    previous_inside;
        wide_t current_value;
        wide_t previous_value;
        previous        = (i + count - 1) % count;
        current_value   = on_y ? y[i] : x[i];
        previous_value  = on_y ? y[previous] : x[previous];
        current_inside  = keep_above ? (current_value >= bound) : (current_value <= bound);
        previous_inside = keep_above ? (previous_value >= bound) : (previous_value <= bound);

        if (current_inside != previous_inside) begin
          wide_t along_previous;
          wide_t along_current;
          wide_t numerator;
          wide_t denominator;
          along_previous = on_y ? x[previous] : y[previous];
          along_current  = on_y ? x[i] : y[i];
          numerator      = (along_current - along_previous) * (bound - previous_value);
          denominator    = current_value - previous_value;
          if (numerator % denominator != 0) begin
            $error("model: inexact edge crossing %0d / %0d", numerator, denominator);
          end
          if (on_y) begin
            new_x[new_count] = along_previous + numerator / denominator;
            new_y[new_count] = bound;
          end else begin
            new_x[new_count] = bound;
            new_y[new_count] = along_previous + numerator / denominator;
          end
          new_count++;
        end

        if (current_inside) begin
          new_x[new_count] = x[i];
          new_y[new_count] = y[i];
          new_count++;
        end
      end

      for (int i = 0; i < new_count; i++) begin
        x[i] = new_x[i];
        y[i] = new_y[i];
      end
      count = new_count;
    endfunction

    function wide_t twice_area();
      wide_t sum;
      sum = 0;
      for (int i = 0; i < count; i++) begin
        int next;
        next = (i + 1) % count;
        sum += x[i] * y[next] - x[next] * y[i];
      end
      return sum;
    endfunction
  endclass

  // ==========================================================================
  // Pixel arithmetic
  // ==========================================================================
  // Static methods rather than package functions, so that a simulator keeps
  // each one as a single routine instead of expanding it at every call.
  class pdr_model;

    static function automatic int abs_or_one(int value);
      if (value < 0) begin
        return -value;
      end
      return (value == 0) ? 1 : value;
    endfunction

    // Doubled exact area of the figure inside plane pixel (px, py), over square
    static function automatic wide_t pixel_area(figure_t figure, int px, int py, output wide_t square);
      pdr_polygon polygon;
      wide_t      scale;
      wide_t      area2;

      scale = (wide_t'(figure.y_top) - wide_t'(figure.y_bottom))
            * wide_t'(abs_or_one(figure.x_left_top - figure.x_left_bottom))
            * wide_t'(abs_or_one(figure.x_right_top - figure.x_right_bottom));
      square = scale * scale;

      // Bounding box
      if (16 * px >= figure.x_right_bottom && 16 * px >= figure.x_right_top) return 0;
      if (16 * px + 16 <= figure.x_left_bottom && 16 * px + 16 <= figure.x_left_top) return 0;
      if (16 * py >= figure.y_top || 16 * py + 16 <= figure.y_bottom) return 0;

      // Corners counter-clockwise
      polygon       = new();
      polygon.count = 4;
      polygon.x[0]  = wide_t'(figure.x_left_bottom) * scale;
      polygon.y[0]  = wide_t'(figure.y_bottom) * scale;
      polygon.x[1]  = wide_t'(figure.x_right_bottom) * scale;
      polygon.y[1]  = wide_t'(figure.y_bottom) * scale;
      polygon.x[2]  = wide_t'(figure.x_right_top) * scale;
      polygon.y[2]  = wide_t'(figure.y_top) * scale;
      polygon.x[3]  = wide_t'(figure.x_left_top) * scale;
      polygon.y[3]  = wide_t'(figure.y_top) * scale;

      // Clip to the pixel square
      polygon.clip(0, wide_t'(16 * px) * scale, 1);
      polygon.clip(0, wide_t'(16 * px + 16) * scale, 0);
      polygon.clip(1, wide_t'(16 * py) * scale, 1);
      polygon.clip(1, wide_t'(16 * py + 16) * scale, 0);
      if (polygon.count < 3) begin
        return 0;
      end

      area2 = polygon.twice_area();
      if (area2 < 0) begin
        $error("model: clockwise polygon at pixel (%0d, %0d)", px, py);
      end
      return area2;
    endfunction

    // Coverage of plane pixel (px, py) in 1/256 pixel, rounded half up, 256 held at 255
    static function automatic int pixel_coverage(figure_t figure, int px, int py);
      wide_t area2;
      wide_t square;
      int    coverage;

      // Area in 1/256 pixel is area2 / (2 square)
      area2 = pixel_area(figure, px, py, square);
      if (area2 == 0) begin
        return 0;
      end
      if ((area2 + square) % (2 * square) == 0) begin
        stat_ties++;
      end
      coverage = int'((area2 + square) / (2 * square));
      if (coverage >= 256) begin
        stat_full++;
        coverage = DOSE_LIMIT;
      end
      return coverage;
    endfunction

    // Pass values of one pixel; fault bits [3:0] are passes 0..3, 1 = defective
    static function automatic void split_pixel(input int dose, input logic [3:0] fault,
                                        output int value[PASSES],
                                        output int clamped, output int lost);
      int good;
      int quotient;
      int remainder;
      int rank;
      good    = 0;
      clamped = 0;
      lost    = 0;
      for (int pass = 0; pass < PASSES; pass++) begin
        value[pass] = 0;
        if (!fault[pass]) good++;
      end

      if (good == 0) begin
        if (dose != 0) lost = 1;
        return;
      end

      quotient  = dose / good;
      remainder = dose % good;
      rank      = 0;
      for (int pass = 0; pass < PASSES; pass++) begin
        if (!fault[pass]) begin
          value[pass] = (rank < remainder) ? quotient + 1 : quotient;
          rank++;
          if (value[pass] > PASS_LIMIT) begin
            value[pass] = PASS_LIMIT;
            clamped++;
          end
        end
      end
    endfunction

  endclass

  // ==========================================================================
  // Tile model
  // ==========================================================================
  class pdr_tile_model;

    // Input
    record_t records[$];
    int      parity;
    realtime first_time;
    realtime last_time;

    // Record classes
    int      figures;
    int      empties;
    int      malformed;
    int      dropped;
    figure_t valid_figures[$];

    // Rasterizer updates in issue order
    int      update_address[$];
    record_t update_coverage[$];

    // Planes
    int      dose[PLANE_SIZE][PLANE_SIZE];
    int      blurred[CORE_SIZE][CORE_SIZE];
    int      blurred_gain;

    function new();
      blurred_gain = -1;
    endfunction

    function int rasterizer_cycles();
      return update_address.size();
    endfunction

    // Row and word walk of one figure; without coverage only the addresses are kept
    function void walk_figure(figure_t figure, bit with_coverage = 1);
      int height;
      int row_first;
      int row_last;
      height    = figure.y_top - figure.y_bottom;
      row_first = figure.y_bottom / 16;
      row_last  = (figure.y_top + 15) / 16 - 1;

      for (int row = row_first; row <= row_last; row++) begin
        int slab_bottom;
        int slab_top;
        int left_bottom;
        int left_top;
        int right_bottom;
        int right_top;
        int left_min;
        int right_max;
        int pixel_first;
        int pixel_last;

        slab_bottom = (figure.y_bottom > 16 * row) ? figure.y_bottom : 16 * row;
        slab_top    = (figure.y_top < 16 * row + 16) ? figure.y_top : 16 * row + 16;

        // Edge positions at the slab ends, scaled by the height
        left_bottom  = figure.x_left_bottom * height + (figure.x_left_top - figure.x_left_bottom) * (slab_bottom - figure.y_bottom);
        left_top     = figure.x_left_bottom * height + (figure.x_left_top - figure.x_left_bottom) * (slab_top - figure.y_bottom);
        right_bottom = figure.x_right_bottom * height + (figure.x_right_top - figure.x_right_bottom) * (slab_bottom - figure.y_bottom);
        right_top    = figure.x_right_bottom * height + (figure.x_right_top - figure.x_right_bottom) * (slab_top - figure.y_bottom);
        left_min     = (left_bottom < left_top) ? left_bottom : left_top;
        right_max    = (right_bottom > right_top) ? right_bottom : right_top;

        pixel_first = left_min / (16 * height);
        if (pixel_first > PLANE_SIZE - 1) pixel_first = PLANE_SIZE - 1;
        pixel_last  = (right_max + 16 * height - 1) / (16 * height) - 1;
        if (pixel_last < pixel_first) pixel_last = pixel_first;

        for (int word = pixel_first / 8; word <= pixel_last / 8; word++) begin
          record_t lanes;
          lanes = '0;
          for (int lane = 0; lane < 8 && with_coverage; lane++) begin
            int px;
            px = 8 * word + lane;
            if (px < PLANE_SIZE) begin
              lanes[8*lane +: 8] = 8'(pdr_model::pixel_coverage(figure, px, row));
            end
          end
          update_address.push_back(ROW_WORDS * row + word);
          update_coverage.push_back(lanes);
        end
      end
    endfunction

    // Classify, rasterize and accumulate the whole tile
    function void build();
      figures   = 0;
      empties   = 0;
      malformed = 0;
      dropped   = 0;
      valid_figures.delete();
      update_address.delete();
      update_coverage.delete();
      for (int pixel = 0; pixel < PLANE_SIZE * PLANE_SIZE; pixel++) dose[pixel / PLANE_SIZE][pixel % PLANE_SIZE] = 0;

      foreach (records[index]) begin
        case (classify(records[index], index))
          KIND_FIGURE: begin
            figures++;
            valid_figures.push_back(unpack_record(records[index]));
          end
          KIND_EMPTY:     empties++;
          KIND_MALFORMED: malformed++;
          KIND_DROPPED:   dropped++;
          default: ;
        endcase
      end

      foreach (valid_figures[i]) begin
        walk_figure(valid_figures[i]);
      end

      foreach (update_address[i]) begin
        int row;
        int word;
        row  = update_address[i] / ROW_WORDS;
        word = update_address[i] % ROW_WORDS;
        for (int lane = 0; lane < 8; lane++) begin
          int px;
          int sum;
          px = 8 * word + lane;
          if (px < PLANE_SIZE) begin
            sum = dose[row][px] + int'(update_coverage[i][8*lane +: 8]);
            dose[row][px] = (sum > DOSE_LIMIT) ? DOSE_LIMIT : sum;
          end
        end
      end
    endfunction

    // Blurred dose of core pixel (x, y) before the clamp to 0..255
    function int unclamped_blur(int x, int y, int gain);
      int centre;
      int laplacian;
      centre    = dose[y+1][x+1];
      laplacian = 4 * centre - dose[y+2][x+1] - dose[y][x+1] - dose[y+1][x+2] - dose[y+1][x];
      return centre + ((gain * laplacian + 32) >>> 6);
    endfunction

    // Blur of the core pixels with one gain
    function void blur(int gain);
      if (gain == blurred_gain) return;
      for (int pixel = 0; pixel < CORE_SIZE * CORE_SIZE; pixel++) begin
        int result;
        result = unclamped_blur(pixel % CORE_SIZE, pixel / CORE_SIZE, gain);
        if (result < 0) result = 0;
        if (result > DOSE_LIMIT) result = DOSE_LIMIT;
        blurred[pixel / CORE_SIZE][pixel % CORE_SIZE] = result;
      end
      blurred_gain = gain;
    endfunction

    // Whether two gains give the tile different blurred doses
    function bit gains_differ(int gain, int other);
      for (int pixel = 0; pixel < CORE_SIZE * CORE_SIZE; pixel++) begin
        int first;
        int second;
        first  = unclamped_blur(pixel % CORE_SIZE, pixel / CORE_SIZE, gain);
        second = unclamped_blur(pixel % CORE_SIZE, pixel / CORE_SIZE, other);
        first  = (first < 0) ? 0 : (first > DOSE_LIMIT) ? DOSE_LIMIT : first;
        second = (second < 0) ? 0 : (second > DOSE_LIMIT) ? DOSE_LIMIT : second;
        if (first != second) return 1;
      end
      return 0;
    endfunction

    // Beats of the blurred tile under one fault map
    function void beats(logic [31:0] fault_map[FAULT_WORDS], output beat_t beat[TILE_BEATS],
                        output int clamped, output int lost);
      clamped = 0;
      lost    = 0;
      foreach (beat[j]) beat[j] = '0;
      for (int pixel = 0; pixel < CORE_SIZE * CORE_SIZE; pixel++) begin
        int         x;
        int         y;
        int         value[PASSES];
        int         pixel_clamped;
        int         pixel_lost;
        logic [3:0] fault;
        x     = pixel % CORE_SIZE;
        y     = pixel / CORE_SIZE;
        fault = fault_bits(fault_map[fault_address(parity, x, y)], x);
        pdr_model::split_pixel(blurred[y][x], fault, value, pixel_clamped, pixel_lost);
        clamped += pixel_clamped;
        lost    += pixel_lost;
        for (int pass = 0; pass < PASSES; pass++) begin
          beat[beat_index(pass, y, x)][8*beat_byte(x) +: 8] = 8'(value[pass]);
        end
      end
    endfunction

  endclass

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL       = 16'h0004;
  localparam logic [15:0] ADDR_STATUS        = 16'h0008;
  localparam logic [15:0] ADDR_GAIN          = 16'h000C;
  localparam logic [15:0] ADDR_TILES_IN      = 16'h0010;
  localparam logic [15:0] ADDR_TILES_OUT     = 16'h0014;
  localparam logic [15:0] ADDR_FIG_DROPPED   = 16'h0018;
  localparam logic [15:0] ADDR_FIG_MALFORMED = 16'h001C;
  localparam logic [15:0] ADDR_CLAMPED       = 16'h0020;
  localparam logic [15:0] ADDR_LOST          = 16'h0024;
  localparam logic [15:0] ADDR_FAULT_MAP     = 16'h1000;

  localparam logic [31:0] ID_VALUE      = 32'h5044_5201;
  localparam int          CREDITS       = 12;
  localparam int          GAIN_MASK     = 32'h3F;

  function automatic logic [15:0] fault_map_address(int word);
    return ADDR_FAULT_MAP + 16'(word << 2);
  endfunction

  // ==========================================================================
  // Register writes and the gain of a tile
  // ==========================================================================
  // The acknowledge time stays below zero until reg_ack has risen
  typedef struct {
    logic [31:0] value;
    realtime     request_time;
    realtime     ack_time;
  } register_write_t;

  // Writes of GAIN that a tile may be blurred with, as indices into the write
  // history. The tile takes the value that GAIN holds when its record 0 is
  // accepted, so a write acknowledged before then is certain and a write still
  // in flight then may or may not be seen. No tile may take an older write than
  // the tile before it (previous).
  function automatic void tile_gain_choices(ref register_write_t writes[$], input realtime record_zero_time,
                                            input int previous, output int oldest, output int newest);
    oldest = 0;
    newest = 0;
    foreach (writes[i]) begin
      if (writes[i].ack_time >= 0 && writes[i].ack_time < record_zero_time) oldest = i;
      if (writes[i].request_time < record_zero_time) newest = i;
    end
    if (previous > oldest) oldest = previous;
    if (newest < oldest) newest = oldest;
  endfunction

endpackage
