// Damage propagation map of the head picture, with its final and damaged counts.
module propagation_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // SETTINGS OF THE HEAD PICTURE
  input  logic [6:0]  head_pic_width,
  input  logic [5:0]  head_pic_height,

  // HEAD PICTURE
  input  logic        head_valid,
  input  logic [3:0]  head_tag,
  input  logic        head_first,
  input  logic        head_start,
  input  logic        released,        // release token taken

  // DECODED ENTRIES
  input  logic        entry_valid,
  output logic        entry_ready,
  input  logic [3:0]  entry_tag,
  input  logic [6:0]  entry_col,
  input  logic [5:0]  entry_row,
  input  logic [13:0] entry_mvx,
  input  logic [11:0] entry_mvy,
  input  logic [3:0]  entry_dist,
  input  logic        entry_intra,

  // CONCEALMENT MARKS
  input  logic        mark_valid,
  output logic        mark_ready,
  input  logic [3:0]  mark_tag,
  input  logic [6:0]  mark_col,
  input  logic [5:0]  mark_row,
  output logic        mark_done,
  output logic [5:0]  mark_done_row,

  // COUNTS AND EVENTS
  output logic        count_valid,
  output logic [3:0]  count_tag,
  output logic [11:0] final_count,
  output logic [11:0] damaged_count,
  output logic        event_entry_ignored
);

  // FUNCTIONS
  function automatic logic [7:0] word_address(input logic [4:0] tile_row, input logic [3:0] tile_col);
    word_address = {tile_row, 3'b000} + {2'b00, tile_row, 1'b0} + {4'b0000, tile_col};
  endfunction

  function automatic logic [7:0] column_span(input logic [2:0] first, input logic [2:0] last);
    for (int i = 0; i < 8; i++) begin
      column_span[i] = (3'(i) >= first) && (3'(i) <= last);
    end
  endfunction

  function automatic logic [15:0] tile_mask(input logic [1:0] rows, input logic [7:0] columns);
    tile_mask = {rows[1] ? columns : 8'h00, rows[0] ? columns : 8'h00};
  endfunction

  function automatic logic [6:0] clamp_column(input logic signed [9:0] column, input logic [6:0] last);
    if (column < 0) begin
      clamp_column = 7'd0;
    end else if (column > signed'({3'b000, last})) begin
      clamp_column = last;
    end else begin
      clamp_column = column[6:0];
    end
  endfunction

  function automatic logic [5:0] clamp_row(input logic signed [8:0] row, input logic [5:0] last);
    if (row < 0) begin
      clamp_row = 6'd0;
    end else if (row > signed'({3'b000, last})) begin
      clamp_row = last;
    end else begin
      clamp_row = row[5:0];
    end
  endfunction

  // PHASE
  // The head macro's port follows a fixed four-cycle schedule, so reads and
  // writes never collide: entry read in phase 0, mark write in 1, mark read
  // in 2, entry write in 3. Entries enter the footprint stages in phase 1.
  logic [1:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // HEAD PICTURE
  logic       start_pending;
  logic [3:0] pending_tag;
  logic       pending_first;
  logic       start_apply;
  logic       busy;
  logic       following;
  logic [3:0] picture_tag;
  logic [3:0] picture_select;        // one-hot head macro
  logic [3:0] macro_tag [4];
  logic [3:0] macro_valid;

  // A new head waits until the pipeline has drained, so that no update of the
  // old picture lands in the new picture's written-word vector or counts.
  assign start_apply = start_pending & ~busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      pending_tag <= 4'd0;
      pending_first <= 1'b0;
    end else if (head_start) begin
      start_pending <= 1'b1;
      pending_tag <= head_tag;
      pending_first <= head_first;
    end else if (start_apply) begin
      start_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      following <= 1'b0;
      picture_tag <= 4'd0;
      picture_select <= 4'b0000;
    end else if (start_apply) begin
      following <= 1'b1;
      picture_tag <= pending_tag;
      picture_select <= 4'b0001 << pending_tag[1:0];
    end else if (released || !head_valid) begin
      following <= 1'b0;
    end
  end

  // Size of the picture being updated
  // Taken when the picture is applied, so that entries of the old picture that are still in the footprint stages keep its clamp.
  logic [6:0] picture_width;
  logic [5:0] picture_height;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picture_width <= 7'd0;
      picture_height <= 6'd0;
    end else if (start_apply) begin
      picture_width <= head_pic_width;
      picture_height <= head_pic_height;
    end
  end

  // Tag registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid <= 4'b0000;
      for (int k = 0; k < 4; k++) begin
        macro_tag[k] <= 4'd0;
      end
    end else if (start_apply) begin
      for (int k = 0; k < 4; k++) begin
        if (pending_tag[1:0] == 2'(k)) begin
          macro_tag[k] <= pending_tag;
          macro_valid[k] <= 1'b1;
        end else if (pending_first) begin
          macro_valid[k] <= 1'b0;
        end
      end
    end
  end

  // ENTRY INPUT
  logic        input_entry_valid;
  logic [3:0]  input_entry_tag;
  logic [6:0]  input_entry_col;
  logic [5:0]  input_entry_row;
  logic [13:0] input_entry_mvx;
  logic [11:0] input_entry_mvy;
  logic [3:0]  input_entry_dist;
  logic        input_entry_intra;
  logic        entry_take;
  logic        entry_slot;
  logic        entry_inject;
  logic        entry_drop;
  logic        input_entry_next;

  assign entry_take = entry_valid & entry_ready;
  // An entry met with no head followed and none pending belongs to the released picture, every macroblock of which is
  // final, so it is dropped at once rather than held for the next head.
  assign entry_slot = input_entry_valid & ~start_pending & (phase == 2'd1);
  assign entry_inject = entry_slot & following & (input_entry_tag == picture_tag);
  assign entry_drop = entry_slot & (~following | (input_entry_tag != picture_tag));
  assign input_entry_next = entry_take | (input_entry_valid & ~entry_slot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_entry_valid <= 1'b0;
      entry_ready <= 1'b0;
    end else begin
      input_entry_valid <= input_entry_next;
      entry_ready <= ~input_entry_next;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_take) begin
      input_entry_tag <= entry_tag;
      input_entry_col <= entry_col;
      input_entry_row <= entry_row;
      input_entry_mvx <= entry_mvx;
      input_entry_mvy <= entry_mvy;
      input_entry_dist <= entry_dist;
      input_entry_intra <= entry_intra;
    end
  end

  // FOOTPRINT EDGES
  logic signed [13:0] x_origin;
  logic signed [13:0] x_first;
  logic signed [13:0] x_last;
  logic signed [12:0] y_origin;
  logic signed [12:0] y_first;
  logic signed [12:0] y_last;
  logic               x_fraction;
  logic               y_fraction;
  logic [3:0]         distance;
  logic [3:0]         reference_tag;
  logic [1:0]         reference_macro;
  logic               reference_found;

  assign x_fraction = |input_entry_mvx[1:0];
  assign y_fraction = |input_entry_mvy[1:0];
  assign x_origin = signed'({3'b000, input_entry_col, 4'b0000}) + 14'(signed'(input_entry_mvx[13:2]));
  assign y_origin = signed'({3'b000, input_entry_row, 4'b0000}) + 13'(signed'(input_entry_mvy[11:2]));
  assign x_first = x_fraction ? x_origin - 14'sd2 : x_origin;
  assign x_last = x_fraction ? x_origin + 14'sd18 : x_origin + 14'sd15;
  assign y_first = y_fraction ? y_origin - 13'sd2 : y_origin;
  assign y_last = y_fraction ? y_origin + 13'sd18 : y_origin + 13'sd15;

  // Reference lookup
  assign distance = (input_entry_dist == 4'd0) ? 4'd1 : input_entry_dist;
  assign reference_tag = picture_tag - distance;
  assign reference_macro = reference_tag[1:0];
  assign reference_found = (distance <= 4'd3) & macro_valid[reference_macro] & (macro_tag[reference_macro] == reference_tag);

  logic               edge_valid;
  logic signed [9:0]  edge_col_first;
  logic signed [9:0]  edge_col_last;
  logic signed [8:0]  edge_row_first;
  logic signed [8:0]  edge_row_last;
  logic [6:0]         edge_col;
  logic [5:0]         edge_row;
  logic               edge_intra;
  logic               edge_found;
  logic [1:0]         edge_macro;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= entry_inject;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_inject) begin
      edge_col_first <= 10'(x_first >>> 4);
      edge_col_last <= 10'(x_last >>> 4);
      edge_row_first <= 9'(y_first >>> 4);
      edge_row_last <= 9'(y_last >>> 4);
      edge_col <= input_entry_col;
      edge_row <= input_entry_row;
      edge_intra <= input_entry_intra;
      edge_found <= reference_found;
      edge_macro <= reference_macro;
    end
  end

  // FOOTPRINT WINDOW
  logic       window_valid;
  logic [6:0] window_col_first;
  logic [6:0] window_col_last;
  logic [5:0] window_row_first;
  logic [5:0] window_row_last;
  logic [7:0] window_address;
  logic [3:0] window_index;
  logic       window_intra;
  logic       window_found;
  logic [1:0] window_macro;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= edge_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (edge_valid) begin
      window_col_first <= clamp_column(edge_col_first, picture_width - 7'd1);
      window_col_last <= clamp_column(edge_col_last, picture_width - 7'd1);
      window_row_first <= clamp_row(edge_row_first, picture_height - 6'd1);
      window_row_last <= clamp_row(edge_row_last, picture_height - 6'd1);
      window_address <= word_address(edge_row[5:1], edge_col[6:3]);
      window_index <= {edge_row[0], edge_col[2:0]};
      window_intra <= edge_intra;
      window_found <= edge_found;
      window_macro <= edge_macro;
    end
  end

  // REFERENCE WORDS
  // At most 2 x 2 tiles: word 0 is the first tile, word 1 the next column,
  // word 2 the next row and word 3 both. A word outside the window gets an
  // empty mask and is not read.
  logic [3:0]  tile_col_first;
  logic [3:0]  tile_col_last;
  logic [4:0]  tile_row_first;
  logic [4:0]  tile_row_last;
  logic        two_columns;
  logic        two_rows;
  logic        reads_needed;
  logic [7:0]  columns_first;
  logic [7:0]  columns_last;
  logic [1:0]  rows_first;
  logic [1:0]  rows_last;
  logic [15:0] window_mask [4];

  assign tile_col_first = window_col_first[6:3];
  assign tile_col_last = window_col_last[6:3];
  assign tile_row_first = window_row_first[5:1];
  assign tile_row_last = window_row_last[5:1];
  assign two_columns = tile_col_last != tile_col_first;
  assign two_rows = tile_row_last != tile_row_first;
  assign reads_needed = ~window_intra & window_found;

  assign columns_first = column_span(window_col_first[2:0], two_columns ? 3'd7 : window_col_last[2:0]);
  assign columns_last = column_span(3'd0, window_col_last[2:0]);
  assign rows_first[0] = ~window_row_first[0];
  assign rows_first[1] = two_rows | window_row_last[0];
  assign rows_last[0] = 1'b1;
  assign rows_last[1] = window_row_last[0];

  assign window_mask[0] = reads_needed ? tile_mask(rows_first, columns_first) : 16'h0000;
  assign window_mask[1] = (reads_needed & two_columns) ? tile_mask(rows_first, columns_last) : 16'h0000;
  assign window_mask[2] = (reads_needed & two_rows) ? tile_mask(rows_last, columns_first) : 16'h0000;
  assign window_mask[3] = (reads_needed & two_columns & two_rows) ? tile_mask(rows_last, columns_last) : 16'h0000;

  logic        fetch_valid;
  logic [7:0]  fetch_address [4];
  logic [15:0] fetch_mask [4];
  logic [1:0]  fetch_macro;
  logic [7:0]  fetch_own_address;
  logic [3:0]  fetch_index;
  logic        fetch_intra;
  logic        fetch_found;

  // Reads in phases 0 to 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      for (int j = 0; j < 4; j++) begin
        fetch_mask[j] <= 16'h0000;
      end
    end else if (phase == 2'd3) begin
      fetch_valid <= window_valid;
      for (int j = 0; j < 4; j++) begin
        fetch_mask[j] <= window_valid ? window_mask[j] : 16'h0000;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_valid) begin
      fetch_address[0] <= word_address(tile_row_first, tile_col_first);
      fetch_address[1] <= word_address(tile_row_first, tile_col_last);
      fetch_address[2] <= word_address(tile_row_last, tile_col_first);
      fetch_address[3] <= word_address(tile_row_last, tile_col_last);
      fetch_macro <= window_macro;
      fetch_own_address <= window_address;
      fetch_index <= window_index;
      fetch_intra <= window_intra;
      fetch_found <= window_found;
    end
  end

  // Reference reads
  logic        reference_read;
  logic [7:0]  reference_address;
  logic [15:0] reference_mask;

  assign reference_mask = fetch_mask[phase];
  assign reference_read = fetch_valid & (reference_mask != 16'h0000);
  assign reference_address = fetch_address[phase];

  // MACROS
  logic [3:0]  map_enable;
  logic [3:0]  map_write;
  logic [7:0]  map_address [4];
  logic [31:0] map_read_data [4];
  logic [31:0] map_read_word [4];
  logic        head_enable;
  logic        head_write;
  logic [7:0]  head_address;
  logic [31:0] buffer_data;

  // Port selection
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      map_enable[k] = (picture_select[k] & head_enable) | (reference_read & (fetch_macro == 2'(k)));
      map_write[k] = picture_select[k] & head_write;
      map_address[k] = picture_select[k] ? head_address : reference_address;
    end
  end

  sram_256x32 u_map0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (map_enable[0]),
    .write      (map_write[0]),
    .address    (map_address[0]),
    .write_data (buffer_data),
    .write_mask (32'hFFFF_FFFF),
    .read_data  (map_read_data[0])
  );

  sram_256x32 u_map1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (map_enable[1]),
    .write      (map_write[1]),
    .address    (map_address[1]),
    .write_data (buffer_data),
    .write_mask (32'hFFFF_FFFF),
    .read_data  (map_read_data[1])
  );

  sram_256x32 u_map2 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (map_enable[2]),
    .write      (map_write[2]),
    .address    (map_address[2]),
    .write_data (buffer_data),
    .write_mask (32'hFFFF_FFFF),
    .read_data  (map_read_data[2])
  );

  sram_256x32 u_map3 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (map_enable[3]),
    .write      (map_write[3]),
    .address    (map_address[3]),
    .write_data (buffer_data),
    .write_mask (32'hFFFF_FFFF),
    .read_data  (map_read_data[3])
  );

  // The read access takes about 5.1 ns, so the data is registered at the pins.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      map_read_word[k] <= map_read_data[k];
    end
  end

  // REFERENCE CHECK
  logic [15:0] check_mask [2];
  logic [1:0]  check_macro [2];
  logic [1:0]  check_first;
  logic [15:0] check_damaged;
  logic        reference_damaged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_first <= 2'b00;
      for (int i = 0; i < 2; i++) begin
        check_mask[i] <= 16'h0000;
        check_macro[i] <= 2'd0;
      end
    end else begin
      check_first[0] <= phase == 2'd0;
      check_mask[0] <= reference_read ? reference_mask : 16'h0000;
      check_macro[0] <= fetch_macro;
      check_first[1] <= check_first[0];
      check_mask[1] <= check_mask[0];
      check_macro[1] <= check_macro[0];
    end
  end

  // States 2 and 3 both have the upper bit set.
  for (genvar i = 0; i < 16; i++) begin : g_check
    assign check_damaged[i] = map_read_word[check_macro[1]][2 * i + 1] & check_mask[1][i];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_damaged <= 1'b0;
    end else begin
      reference_damaged <= (reference_damaged & ~check_first[1]) | (|check_damaged);
    end
  end

  // UPDATE
  logic       update_valid;
  logic [7:0] update_address;
  logic [3:0] update_index;
  logic       update_intra;
  logic       update_found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else if (phase == 2'd3) begin
      update_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd3 && fetch_valid) begin
      update_address <= fetch_own_address;
      update_index <= fetch_index;
      update_intra <= fetch_intra;
      update_found <= fetch_found;
    end
  end

  // MARK INPUT
  logic       input_mark_valid;
  logic [3:0] input_mark_tag;
  logic [5:0] input_mark_row;
  logic [7:0] input_mark_address;
  logic [3:0] input_mark_index;
  logic       mark_take;
  logic       mark_lookup;
  logic       mark_drop;
  logic       input_mark_next;
  logic       mark_allowed;

  assign mark_take = mark_valid & mark_ready;
  assign mark_allowed = input_mark_valid & following & ~start_pending;
  assign mark_lookup = mark_allowed & (phase == 2'd2) & (input_mark_tag == picture_tag);
  assign mark_drop = mark_allowed & (phase == 2'd0) & (input_mark_tag != picture_tag);
  assign input_mark_next = mark_take | (input_mark_valid & ~mark_lookup & ~mark_drop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_mark_valid <= 1'b0;
      mark_ready <= 1'b0;
    end else begin
      input_mark_valid <= input_mark_next;
      mark_ready <= ~input_mark_next;
    end
  end

  always_ff @(posedge clk) begin
    if (mark_take) begin
      input_mark_tag <= mark_tag;
      input_mark_row <= mark_row;
      input_mark_address <= word_address(mark_row[5:1], mark_col[6:3]);
      input_mark_index <= {mark_row[0], mark_col[2:0]};
    end
  end

  // BUFFER LOOKUP
  // The buffer address moves with every lookup. The update looked up just
  // before is modified two cycles ahead of this one, so a hit always finds its
  // word in the buffer, and a miss never meets a write still on its way.
  logic        entry_lookup;
  logic        lookup_valid;
  logic [7:0]  lookup_address;
  logic        lookup_hit;
  logic        buffer_address_valid;
  logic [7:0]  buffer_address;
  logic [229:0] written;
  logic [255:0] written_padded;
  logic        write_valid;
  logic [7:0]  write_address;

  assign entry_lookup = update_valid & (phase == 2'd0);
  assign lookup_valid = entry_lookup | mark_lookup;
  assign lookup_address = mark_lookup ? input_mark_address : update_address;
  assign lookup_hit = buffer_address_valid & (buffer_address == lookup_address);
  assign written_padded = {26'd0, written};

  assign head_enable = (lookup_valid & ~lookup_hit) | write_valid;
  assign head_write = write_valid;
  assign head_address = write_valid ? write_address : lookup_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_address_valid <= 1'b0;
      buffer_address <= 8'd0;
    end else if (start_apply) begin
      buffer_address_valid <= 1'b0;
    end else if (lookup_valid) begin
      buffer_address_valid <= 1'b1;
      buffer_address <= lookup_address;
    end
  end

  // Lookup to modify
  logic [1:0]  access_valid;
  logic [1:0]  access_mark;
  logic [1:0]  access_hit;
  logic [1:0]  access_read;
  logic [7:0]  access_address [2];
  logic [15:0] access_position [2];  // one-hot macroblock in the word
  logic [5:0]  access_row [2];
  logic [1:0]  access_intra;
  logic [1:0]  access_found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 2'b00;
      access_mark <= 2'b00;
      access_hit <= 2'b00;
      access_read <= 2'b00;
      access_intra <= 2'b00;
      access_found <= 2'b00;
      for (int i = 0; i < 2; i++) begin
        access_address[i] <= 8'd0;
        access_position[i] <= 16'h0000;
        access_row[i] <= 6'd0;
      end
    end else begin
      access_valid[0] <= lookup_valid;
      access_mark[0] <= mark_lookup;
      access_hit[0] <= lookup_hit;
      access_read[0] <= ~lookup_hit & written_padded[lookup_address];
      access_address[0] <= lookup_address;
      access_position[0] <= 16'h0001 << (mark_lookup ? input_mark_index : update_index);
      access_row[0] <= input_mark_row;
      access_intra[0] <= update_intra;
      access_found[0] <= update_found;
      access_valid[1] <= access_valid[0];
      access_mark[1] <= access_mark[0];
      access_hit[1] <= access_hit[0];
      access_read[1] <= access_read[0];
      access_address[1] <= access_address[0];
      access_position[1] <= access_position[0];
      access_row[1] <= access_row[0];
      access_intra[1] <= access_intra[0];
      access_found[1] <= access_found[0];
    end
  end

  // MODIFY
  // An unwritten word of the head picture reads as zero, whatever the macro holds.
  logic [31:0] head_word;
  logic [31:0] base_word;
  logic [1:0]  old_state;
  logic [1:0]  new_state;
  logic        apply;
  logic [31:0] modified_word;
  logic        modify_entry;
  logic        modify_mark;

  assign modify_entry = access_valid[1] & ~access_mark[1];
  assign modify_mark = access_valid[1] & access_mark[1];
  always_comb begin
    head_word = 32'd0;
    for (int k = 0; k < 4; k++) begin
      head_word = head_word | (picture_select[k] ? map_read_word[k] : 32'd0);
    end
  end

  assign base_word = (access_hit[1] ? buffer_data : 32'd0) | (access_read[1] ? head_word : 32'd0);

  always_comb begin
    old_state = 2'd0;
    for (int i = 0; i < 16; i++) begin
      old_state = old_state | (access_position[1][i] ? base_word[2 * i +: 2] : 2'd0);
    end
  end

  always_comb begin
    if (access_mark[1]) begin
      new_state = 2'd3;
    end else if (access_intra[1]) begin
      new_state = 2'd1;
    end else if (!access_found[1] || reference_damaged) begin
      new_state = 2'd2;
    end else begin
      new_state = 2'd1;
    end
  end

  assign apply = access_mark[1] | (old_state == 2'd0);

  always_comb begin
    modified_word = base_word;
    for (int i = 0; i < 16; i++) begin
      if (apply && access_position[1][i]) begin
        modified_word[2 * i +: 2] = new_state;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid[1]) begin
      buffer_data <= modified_word;
    end
  end

  // Write-through
  // Every modified word is written in the next cycle, so the macro is always
  // current and a new head picture needs no flush of the buffer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_address <= 8'd0;
    end else begin
      write_valid <= access_valid[1];
      write_address <= access_address[1];
    end
  end

  // Written words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else if (start_apply) begin
      written <= '0;
    end else if (write_valid) begin
      for (int w = 0; w < 230; w++) begin
        if (write_address == 8'(w)) begin
          written[w] <= 1'b1;
        end
      end
    end
  end

  // EVENTS
  // Drops and ignored updates fall in different phases (1, 0 and 2), so one
  // pulse never stands for two events.
  logic final_increment;
  logic damaged_increment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_entry_ignored <= 1'b0;
      mark_done <= 1'b0;
      mark_done_row <= 6'd0;
      final_increment <= 1'b0;
      damaged_increment <= 1'b0;
    end else begin
      event_entry_ignored <= entry_drop | mark_drop | (modify_entry & ~apply);
      mark_done <= modify_mark;
      if (modify_mark) begin
        mark_done_row <= access_row[1];
      end
      final_increment <= access_valid[1] & apply & (old_state == 2'd0);
      damaged_increment <= access_valid[1] & apply & new_state[1] & ~old_state[1];
    end
  end

  // COUNTS
  logic count_enable;
  logic count_clk;

  assign count_enable = final_increment | damaged_increment | start_apply;

  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_enable),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      final_count <= 12'd0;
      damaged_count <= 12'd0;
    end else if (start_apply) begin
      final_count <= 12'd0;
      damaged_count <= 12'd0;
    end else begin
      final_count <= final_count + 12'(final_increment);
      damaged_count <= damaged_count + 12'(damaged_increment);
    end
  end

  assign count_valid = following;
  assign count_tag = picture_tag;

  // Pipeline occupancy
  assign busy = edge_valid | window_valid | fetch_valid | update_valid | (|access_valid) | write_valid | final_increment | damaged_increment;

endmodule
