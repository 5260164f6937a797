package conceal_reference;

  // REGISTER MAP
  localparam logic [15:0] ID_ADDRESS                = 16'h0000;
  localparam logic [15:0] CONTROL_ADDRESS           = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS            = 16'h0008;
  localparam logic [15:0] PIC_SIZE_ADDRESS          = 16'h0010;
  localparam logic [15:0] STRIDE_ADDRESS            = 16'h0014;
  localparam logic [15:0] LUMA_BASE_ADDRESS         = 16'h0020;
  localparam logic [15:0] CHROMA_BASE_ADDRESS       = 16'h0030;
  localparam logic [15:0] DISPLAY_DELAY_ADDRESS     = 16'h0040;
  localparam logic [15:0] ROW_TIME_ADDRESS          = 16'h0044;
  localparam logic [15:0] LEAD_ADDRESS              = 16'h0048;
  localparam logic [15:0] PICTURES_RELEASED_ADDRESS = 16'h0080;
  localparam logic [15:0] TOKENS_DROPPED_ADDRESS    = 16'h0084;
  localparam logic [15:0] TAG_ERRORS_ADDRESS        = 16'h0088;
  localparam logic [15:0] FORMAT_ERRORS_ADDRESS     = 16'h008C;
  localparam logic [15:0] ENTRIES_DISCARDED_ADDRESS = 16'h0090;
  localparam logic [15:0] ENTRIES_IGNORED_ADDRESS   = 16'h0094;
  localparam logic [15:0] LATE_CONCEALS_ADDRESS     = 16'h0098;
  localparam logic [15:0] READ_ERRORS_ADDRESS       = 16'h009C;
  localparam logic [15:0] WRITE_ERRORS_ADDRESS      = 16'h00A0;
  localparam logic [15:0] CONCEALED_ADDRESS         = 16'h00A4;
  localparam logic [15:0] DEADLINE_ROWS_ADDRESS     = 16'h00A8;
  localparam logic [15:0] VECTOR_LATENCY_ADDRESS    = 16'h00B0;

  localparam logic [31:0] ID_VALUE = 32'h534C_0001;
  localparam int LEAD_MINIMUM = 5120;

  // TOKEN KINDS
  localparam int COMPLETION = 0;
  localparam int LOSS = 1;
  localparam int PICTURE_END = 2;

  function automatic logic [47:0] make_token(int kind, int tag, int first, int last);
    logic [47:0] token;
    token = '0;
    token[11:0] = 12'(first);
    token[23:12] = 12'(last);
    token[25:24] = 2'(kind);
    token[31:28] = 4'(tag);
    return token;
  endfunction

  function automatic logic [47:0] make_entry(int tag, int block, int mvx, int mvy, int distance, bit intra);
    logic [47:0] entry;
    entry = '0;
    entry[13:0] = 14'(mvx);
    entry[25:14] = 12'(mvy);
    entry[29:26] = 4'(distance);
    entry[30] = intra;
    entry[43:32] = 12'(block);
    entry[47:44] = 4'(tag);
    return entry;
  endfunction

  // VECTOR ARITHMETIC
  function automatic int reciprocal(int distance);
    int divisor;
    divisor = (distance == 0) ? 1 : distance;
    return (32768 + divisor) / (2 * divisor);
  endfunction

  function automatic int normalize(int value, int distance);
    longint product;
    product = longint'(value) * reciprocal(distance) + 8192;
    return int'(product >>> 14);
  endfunction

  function automatic int median9(int values[9]);
    int sorted[9];
    int swap;
    sorted = values;
    for (int i = 1; i < 9; i++) begin
      for (int j = i; j > 0 && sorted[j - 1] > sorted[j]; j--) begin
        swap = sorted[j];
        sorted[j] = sorted[j - 1];
        sorted[j - 1] = swap;
      end
    end
    return sorted[4];
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // BILINEAR SAMPLE
  function automatic int interpolate(int a, int b, int top_left, int top_right, int bottom_left, int bottom_right);
    return ((8 - a) * (8 - b) * top_left + a * (8 - b) * top_right
            + (8 - a) * b * bottom_left + a * b * bottom_right + 32) >> 6;
  endfunction

  function automatic int unsigned hash32(int unsigned value);
    int unsigned mixed;
    mixed = value * 32'h9E37_79B1;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h85EB_CA77;
    mixed = mixed ^ (mixed >> 13);
    return mixed;
  endfunction

endpackage
