// ============================================================================
// mfs_ecc.sv : bench (72,64) Hsiao codec and error patterns
// ============================================================================

package mfs_ecc;

  // ==========================================================================
  // Check matrix
  // ==========================================================================

  localparam int CLASS_CLEAN     = 0;
  localparam int CLASS_CORRECTED = 1;
  localparam int CLASS_UNCORR    = 2;

  function automatic int weight8(logic [7:0] value);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      count += int'(value[bit_index]);
    end
    return count;
  endfunction

  // Columns 0-55 are the weight-3 vectors, 56-63 the smallest weight-5 ones.
  function automatic logic [511:0] build_columns();
    logic [511:0] columns;
    int           column;
    columns = '0;
    column  = 0;
    for (int vector = 0; vector < 256; vector++) begin
      if (weight8(8'(vector)) == 3) begin
        columns[column*8 +: 8] = 8'(vector);
        column++;
      end
    end
    for (int vector = 0; vector < 256; vector++) begin
      if (weight8(8'(vector)) == 5 && column < 64) begin
        columns[column*8 +: 8] = 8'(vector);
        column++;
      end
    end
    return columns;
  endfunction

  function automatic logic [511:0] build_masks(logic [511:0] columns);
    logic [511:0] masks;
    masks = '0;
    for (int check = 0; check < 8; check++) begin
      for (int data_bit = 0; data_bit < 64; data_bit++) begin
        masks[check*64 + data_bit] = columns[data_bit*8 + check];
      end
    end
    return masks;
  endfunction

  localparam logic [511:0] COLUMNS     = build_columns();
  localparam logic [511:0] CHECK_MASKS = build_masks(COLUMNS);

  function automatic logic [7:0] column_of(int data_bit);
    return COLUMNS[data_bit*8 +: 8];
  endfunction

  // ==========================================================================
  // Encode
  // ==========================================================================

  function automatic logic [7:0] check_of(logic [63:0] data);
    logic [7:0] check;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      check[bit_index] = ^(data & CHECK_MASKS[bit_index*64 +: 64]);
    end
    return check;
  endfunction

  function automatic logic [71:0] encode_word(logic [63:0] data);
    return {check_of(data), data};
  endfunction

  function automatic logic [71:0] poison_word(logic [63:0] data);
    return {check_of(data) ^ 8'h03, data};
  endfunction

  function automatic logic [287:0] encode_beat(logic [255:0] data);
    logic [287:0] beat;
    for (int word = 0; word < 4; word++) begin
      beat[word*72 +: 72] = encode_word(data[word*64 +: 64]);
    end
    return beat;
  endfunction

  function automatic logic [575:0] encode_line(logic [511:0] data);
    return {encode_beat(data[511:256]), encode_beat(data[255:0])};
  endfunction

  function automatic logic [575:0] poison_line(logic [511:0] data);
    logic [575:0] line;
    for (int word = 0; word < 8; word++) begin
      line[word*72 +: 72] = poison_word(data[word*64 +: 64]);
    end
    return line;
  endfunction

  function automatic int column_index(logic [7:0] syndrome);
    for (int data_bit = 0; data_bit < 64; data_bit++) begin
      if (syndrome == column_of(data_bit)) begin
        return data_bit;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Decode
  // ==========================================================================

  function automatic logic [7:0] syndrome_of(logic [71:0] word);
    return word[71:64] ^ check_of(word[63:0]);
  endfunction

  function automatic void decode_word(input  logic [71:0] word,
                                      output logic [63:0] data,
                                      output int          result);
    logic [7:0] syndrome;
    int         position;
    syndrome = syndrome_of(word);
    position = column_index(syndrome);
    data     = word[63:0];
    result   = CLASS_UNCORR;
    if (syndrome == 8'h00) begin
      result = CLASS_CLEAN;
    end else if (weight8(syndrome) == 1) begin
      result = CLASS_CORRECTED;
    end else if (position >= 0) begin
      data[position] = ~data[position];
      result         = CLASS_CORRECTED;
    end
  endfunction

  // Worst class over the eight codewords of a line
  function automatic void decode_line(input  logic [575:0] line,
                                      output logic [511:0] data,
                                      output int           result);
    logic [63:0] word_data;
    int          word_result;
    result = CLASS_CLEAN;
    for (int word = 0; word < 8; word++) begin
      decode_word(line[word*72 +: 72], word_data, word_result);
      data[word*64 +: 64] = word_data;
      if (word_result > result) begin
        result = word_result;
      end
    end
  endfunction

  // Write check: 0 every codeword clean, 1 some poisoned and the rest clean, 2 bad
  function automatic int write_kind(logic [575:0] line);
    int kind;
    logic [7:0] syndrome;
    kind = 0;
    for (int word = 0; word < 8; word++) begin
      syndrome = syndrome_of(line[word*72 +: 72]);
      if (syndrome == 8'h03 && kind == 0) begin
        kind = 1;
      end else if (syndrome != 8'h00 && syndrome != 8'h03) begin
        kind = 2;
      end
    end
    return kind;
  endfunction

  function automatic logic [511:0] data_of(logic [575:0] line);
    logic [511:0] data;
    for (int word = 0; word < 8; word++) begin
      data[word*64 +: 64] = line[word*72 +: 64];
    end
    return data;
  endfunction

  // ==========================================================================
  // Error patterns
  // ==========================================================================

  function automatic int weight72(logic [71:0] value);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 72; bit_index++) begin
      count += int'(value[bit_index]);
    end
    return count;
  endfunction

  // Distinct bit positions of one codeword, drawn at random
  function automatic logic [71:0] random_pattern(int bits);
    logic [71:0] pattern;
    int          position;
    pattern = '0;
    while (weight72(pattern) < bits) begin
      position           = int'($urandom_range(71, 0));
      pattern[position]  = 1'b1;
    end
    return pattern;
  endfunction


  // Three data bits whose columns sum to a fourth data column, so the
  // decoder reports corrected and inverts a fourth, wrong, bit.
  function automatic logic [71:0] miscorrect_pattern();
    logic [71:0] pattern;
    int          first;
    int          second;
    int          third;
    forever begin
      first  = int'($urandom_range(55, 0));
      second = int'($urandom_range(55, 0));
      third  = int'($urandom_range(55, 0));
      if (first != second && second != third && first != third &&
          column_index(column_of(first) ^ column_of(second) ^ column_of(third)) >= 0) begin
        pattern         = '0;
        pattern[first]  = 1'b1;
        pattern[second] = 1'b1;
        pattern[third]  = 1'b1;
        return pattern;
      end
    end
  endfunction

  localparam int ERROR_SINGLE     = 1;
  localparam int ERROR_DOUBLE     = 2;
  localparam int ERROR_TRIPLE     = 3;
  localparam int ERROR_MISCORRECT = 4;

  // One error of the given kind in one codeword of a 576-bit line
  function automatic logic [575:0] line_pattern(int kind, int word);
    logic [575:0] mask;
    mask = '0;
    if (kind == ERROR_MISCORRECT) begin
      mask[word*72 +: 72] = miscorrect_pattern();
    end else begin
      mask[word*72 +: 72] = random_pattern(kind);
    end
    return mask;
  endfunction

endpackage
