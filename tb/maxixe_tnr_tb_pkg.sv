package maxixe_tnr_tb_pkg;

  localparam int unsigned ID_VALUE = 32'h4D58_0100;

  localparam int ADDR_ID = 12'h000;
  localparam int ADDR_CTRL = 12'h004;
  localparam int ADDR_STATUS = 12'h008;
  localparam int ADDR_WIDTH = 12'h00C;
  localparam int ADDR_HEIGHT = 12'h010;
  localparam int ADDR_MOTION_SHIFT = 12'h014;
  localparam int ADDR_KERNEL_C0 = 12'h018;
  localparam int ADDR_KERNEL_C1 = 12'h01C;
  localparam int ADDR_KERNEL_C2 = 12'h020;
  localparam int ADDR_FRAME_COUNT = 12'h024;
  localparam int ADDR_LAST_SHIFT = 12'h028;
  localparam int ADDR_GAIN = 12'h100;
  localparam int ADDR_WEIGHT = 12'h180;

  localparam int STATUS_COMMIT_PENDING = 0;
  localparam int STATUS_FRAME_ACTIVE = 1;
  localparam int STATUS_RAW_FRAMING = 8;
  localparam int STATUS_REF_FRAMING = 9;
  localparam int STATUS_REF_MISMATCH = 10;

  localparam int FLAG_COMMIT = 0;
  localparam int FLAG_RESTART = 1;
  localparam int FLAG_CHECKED = 2;

  // a transfer queued for the APB master, set up after the given number of idle cycles
  typedef struct packed {
    logic write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] idle;
  } apb_item;

  typedef struct packed {
    logic error;
    logic [31:0] data;
  } apb_response;

  // scene hash
  function automatic int unsigned xorshift(int unsigned h);
    h = h ^ (h << 13);
    h = h ^ (h >> 17);
    h = h ^ (h << 5);
    return h;
  endfunction

  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c, int unsigned d);
    int unsigned h;
    h = a ^ (b * 32'h9E37_79B1) ^ (c * 32'h85EB_CA77) ^ (d * 32'hC2B2_AE3D);
    h = xorshift(h) * 32'h2C1B_3C6D;
    h = xorshift(h) * 32'h297A_2D39;
    return xorshift(h);
  endfunction

  function automatic int clamp(longint value, longint low, longint high);
    if (value < low)
      return int'(low);
    if (value > high)
      return int'(high);
    return int'(value);
  endfunction

  function automatic int iabs(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic longint shift_sad(input int current[], input int previous[], input int length, input int s);
    longint sad;
    sad = 0;
    for (int i = 32; i <= length - 33; i++)
      sad += iabs(current[i] - previous[i - s]);
    return sad;
  endfunction

  function automatic int best_shift(input int current[], input int previous[], input int length);
    longint sad;
    longint best_sad;
    int best;
    best = 0;
    best_sad = -1;
    for (int s = -32; s <= 32; s++) begin
      sad = shift_sad(current, previous, length, s);
      if (best_sad < 0 || sad < best_sad
          || (sad == best_sad && (iabs(s) < iabs(best) || (iabs(s) == iabs(best) && s < best)))) begin
        best_sad = sad;
        best = s;
      end
    end
    return best;
  endfunction

  // shadow configuration as written over APB
  class tnr_config;
    int width;
    int height;
    int motion_shift;
    int kernel_c0;
    int kernel_c1;
    int kernel_c2;
    int gain[32];
    int weight[32];

    function new();
      width = 2048;
      height = 2048;
      motion_shift = 0;
      kernel_c0 = 1024;
      kernel_c1 = 0;
      kernel_c2 = 0;
      foreach (gain[i])
        gain[i] = 4096;
      foreach (weight[i])
        weight[i] = 256;
    endfunction

    function tnr_config copy();
      tnr_config other = new();
      other.width = width;
      other.height = height;
      other.motion_shift = motion_shift;
      other.kernel_c0 = kernel_c0;
      other.kernel_c1 = kernel_c1;
      other.kernel_c2 = kernel_c2;
      other.gain = gain;
      other.weight = weight;
      return other;
    endfunction
  endclass

  // one frame: its record, stimulus and expected outputs
  class tnr_frame;
    int index;
    int flags;
    int width;
    int height;
    tnr_config shadow;
    tnr_config active;
    int scene_kind;
    int block_log2;
    int period;
    int level_base;
    int level_span;
    int noise;
    int offset_x;
    int offset_y;
    int border;
    int ref_dx;
    int ref_dy;
    int invalid_threshold;
    int force_threshold;
    int unsigned seed;

    bit first;
    bit comparable;
    int expect_shift_x;
    int expect_shift_y;

    int raw[];
    int ref_state[];
    bit ref_valid[];
    int state[];
    int q[];
    int filt[];
    int col_profile[];
    int row_profile[];
    int received[];
    int received_count;
    int ref_source[];
    tnr_frame previous;
    int raw_taken;
    longint first_accept_cycle;
    longint last_accept_cycle;
    longint last_ref_accept_cycle;
    longint strobe_cycle;
    bit state_done;
    bit filt_done;
    bit shift_done;
    int wider_before;
    bit stall_rows[];
    longint owed_at_start;
    int owed_position;
    tnr_frame owed_frame;
    longint owed_at_last;

    function new();
      shadow = new();
      active = new();
      received_count = 0;
      raw_taken = 0;
      first = 0;
      comparable = 0;
      previous = null;
      first_accept_cycle = -1;
      last_accept_cycle = -1;
      last_ref_accept_cycle = -1;
      strobe_cycle = -1;
      state_done = 0;
      filt_done = 0;
      shift_done = 0;
      wider_before = 0;
      owed_at_start = -1;
      owed_position = 0;
      owed_frame = null;
      owed_at_last = -1;
    endfunction

    // the later of the raw and reference acceptance of the frame's last beat
    function longint last_pixel_cycle();
      if (last_accept_cycle < 0 || last_ref_accept_cycle < 0)
        return -1;
      return (last_accept_cycle > last_ref_accept_cycle) ? last_accept_cycle : last_ref_accept_cycle;
    endfunction

    function int pixel(int x, int y);
      int unsigned u;
      int unsigned v;
      int unsigned bx;
      int unsigned by;
      int unsigned h;
      int unsigned hx;
      int unsigned hy;
      int unsigned hn;
      longint level;
      longint n;
      u = x - offset_x + 8192;
      v = y - offset_y + 8192;
      if (scene_kind == 2) begin
        u = u % period;
        v = v % period;
      end
      bx = u >> block_log2;
      by = v >> block_log2;
      if (scene_kind == 0) begin
        h = mix(seed, bx, by, 0);
        level = longint'(level_base) + longint'(((h >> 16) * level_span) >> 16);
      end else begin
        hx = mix(seed, bx, 0, 1);
        hy = mix(seed, by, 0, 2);
        level = longint'(level_base) + longint'((((hx >> 17) + (hy >> 17)) * level_span) >> 16);
      end
      hn = mix(seed, x, y, 16 + index);
      n = longint'(((hn >> 16) * (2 * noise + 1)) >> 16) - noise;
      return clamp(level + n, 0, 65535);
    endfunction

    function void make_raw();
      raw = new[width * height];
      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++)
          raw[y * width + x] = pixel(x, y);
      if (border[0])
        for (int y = 0; y < height; y++) begin
          raw[y * width] = 65535;
          raw[y * width + width - 1] = 0;
        end
      if (border[1])
        for (int x = 0; x < width; x++) begin
          raw[x] = 0;
          raw[(height - 1) * width + x] = 65535;
        end
    endfunction

    // reference as the DMA forms it, with the source of each word in the previous frame
    function void make_reference(tnr_frame source_frame);
      int sx;
      int sy;
      int unsigned hr;
      int unsigned hf;
      int i;
      previous = source_frame;
      ref_state = new[width * height];
      ref_valid = new[width * height];
      ref_source = new[width * height];
      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) begin
          i = y * width + x;
          sx = x - ref_dx;
          sy = y - ref_dy;
          hr = mix(seed, x, y, 4096 + index);
          hf = mix(seed, x, y, 8192 + index);
          ref_valid[i] = 0;
          ref_state[i] = int'(hr >> 12);
          ref_source[i] = -1;
          if (source_frame == null || index == 0)
            continue;
          if (sx < 0 || sy < 0 || sx >= source_frame.width || sy >= source_frame.height)
            continue;
          if ((hr & 32'hFFFF) < invalid_threshold)
            continue;
          ref_valid[i] = 1;
          if ((hf & 32'hFFFF) < force_threshold)
            ref_state[i] = hf[16] ? 20'hFFFFF : 0;
          else begin
            ref_source[i] = sy * source_frame.width + sx;
            ref_state[i] = source_frame.state[ref_source[i]];
          end
        end
    endfunction

    // pixel arithmetic, rounding half up and saturating at every product
    function void compute();
      int sd[];
      int i;
      int p;
      int r;
      int d;
      int m;
      int wi;
      int w;
      int delta;
      longint product;
      longint s;
      sd = new[width * height];
      q = new[width * height];
      state = new[width * height];
      filt = new[width * height];

      for (i = 0; i < width * height; i++) begin
        p = raw[i];
        if (first || !ref_valid[i])
          sd[i] = 65535;
        else begin
          d = iabs(16 * p - ref_state[i]);
          product = longint'(d) * active.gain[p >> 11];
          sd[i] = clamp((product + 32768) >>> 16, 0, 65535);
        end
      end

      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) begin
          i = y * width + x;
          m = 0;
          for (int dy = 0; dy < 3; dy++)
            for (int dx = -1; dx <= 1; dx++)
              m += sd[((y - dy < 0) ? 0 : y - dy) * width + clamp(x + dx, 0, width - 1)];
          wi = m >> active.motion_shift;
          if (wi > 31)
            wi = 31;
          w = (active.weight[wi] > 256) ? 256 : active.weight[wi];
          r = ref_state[i];
          if (first || !ref_valid[i]) begin
            w = 256;
            if (!ref_valid[i])
              r = 0;
          end
          delta = 16 * raw[i] - r;
          product = longint'(w) * delta;
          s = longint'(r) + ((product + 128) >>> 8);
          state[i] = clamp(s, 0, 20'hFFFFF);
          q[i] = clamp((longint'(state[i]) + 8) >>> 4, 0, 65535);
        end

      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++)
          filt[y * width + x] = smooth(x, y, active.kernel_c0, active.kernel_c1, active.kernel_c2);
    endfunction

    // filtered pixel of the rounded state with the given kernel
    function int smooth(int x, int y, int c0, int c1, int c2);
      int rows[3];
      int cols[3];
      int coefficient;
      longint f;
      rows[0] = (y == 0) ? 0 : y - 1;
      rows[1] = y;
      rows[2] = (y == height - 1) ? y : y + 1;
      cols[0] = (x == 0) ? 0 : x - 1;
      cols[1] = x;
      cols[2] = (x == width - 1) ? x : x + 1;
      f = 0;
      for (int a = 0; a < 3; a++)
        for (int b = 0; b < 3; b++) begin
          if (a == 1 && b == 1)
            coefficient = c0;
          else if (a == 1 || b == 1)
            coefficient = c1;
          else
            coefficient = c2;
          f += (longint'(q[rows[a] * width + cols[b]]) * coefficient + 512) >>> 10;
        end
      return clamp(f, 0, 65535);
    endfunction

    function void make_profiles();
      int band_rows;
      int first_row;
      int band_cols;
      int first_col;
      col_profile = new[width];
      row_profile = new[height];
      band_rows = height >> 3;
      first_row = (height - band_rows) >> 1;
      band_cols = width >> 3;
      first_col = (width - band_cols) >> 1;
      foreach (col_profile[x])
        col_profile[x] = 0;
      foreach (row_profile[y])
        row_profile[y] = 0;
      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) begin
          if (y >= first_row && y < first_row + band_rows)
            col_profile[x] = (col_profile[x] + (raw[y * width + x] >> 8)) & 16'hFFFF;
          if (x >= first_col && x < first_col + band_cols)
            row_profile[y] = (row_profile[y] + (raw[y * width + x] >> 8)) & 16'hFFFF;
        end
    endfunction

    // earlier is null when no profile set precedes
    function void match(tnr_frame earlier);
      comparable = earlier != null && earlier.width == width && earlier.height == height;
      expect_shift_x = 0;
      expect_shift_y = 0;
      if (comparable) begin
        expect_shift_x = best_shift(col_profile, earlier.col_profile, width);
        expect_shift_y = best_shift(row_profile, earlier.row_profile, height);
      end
    endfunction
  endclass

  // one stream beat; data is formed when the beat is offered. a whole-frame entry stands for
  // every beat of its frame from beat on, so that large frames hold no beat objects in the queues.
  class stream_beat;
    tnr_frame frame;
    int beat;
    bit whole_frame;
    bit junk;
    bit user;
    bit last;
    int gap;
    logic [47:0] data;
    int source;

    function new();
      frame = null;
      beat = 0;
      whole_frame = 0;
      junk = 0;
      user = 0;
      last = 0;
      gap = 0;
      data = '0;
      source = -1;
    endfunction
  endclass

endpackage
