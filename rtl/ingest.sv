// Input parser and histogram counter

module ingest (
  input  logic         clk,
  input  logic         reset_in,
  input  logic         scan_enable,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [63:0]  in_data,

  input  logic         open_allow,
  input  logic         open_half,

  output logic         buffer_write_enable,
  output logic         buffer_write_half,
  output logic [8:0]   buffer_write_index,
  output logic [127:0] buffer_write_data,

  output logic         close_pulse,
  output logic [15:0]  close_block,
  output logic [10:0]  close_sequences,
  output logic [3:0]   close_error,
  output logic [11:0]  close_ceilings,
  output logic [351:0] histogram_ll,
  output logic [527:0] histogram_ml,
  output logic [186:0] histogram_of,

  output logic         request_pulse,
  output logic [15:0]  request_block,
  output logic [28:0]  request_config,
  input  logic         request_free
);

  localparam logic [1:0] TypeSequence = 2'd0;
  localparam logic [1:0] TypeEndOfBlock = 2'd1;
  localparam logic [1:0] TypeConfiguration = 2'd2;
  localparam logic [1:0] TypeStatusRequest = 2'd3;

  localparam logic [3:0] ErrorNone = 4'd0;
  localparam logic [3:0] ErrorSequenceCount = 4'd4;
  localparam logic [3:0] ErrorLengthSum = 4'd5;
  localparam logic [3:0] ErrorBlockStart = 4'd6;

  localparam logic [1:0] RequestIdle = 2'd0;
  localparam logic [1:0] RequestInPipeline = 2'd1;
  localparam logic [1:0] RequestAtFramer = 2'd2;

  // Unit reset
  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  // Literal-length code
  function automatic logic [5:0] literal_length_code(input logic [12:0] length);
    logic [5:0] code;
    if (length[12]) begin
      code = 6'd31;
    end else if (length[11]) begin
      code = 6'd30;
    end else if (length[10]) begin
      code = 6'd29;
    end else if (length[9]) begin
      code = 6'd28;
    end else if (length[8]) begin
      code = 6'd27;
    end else if (length[7]) begin
      code = 6'd26;
    end else if (length[6]) begin
      code = 6'd25;
    end else if (length[5:4] == 2'b11) begin
      code = 6'd24;
    end else if (length[5:3] == 3'b101) begin
      code = 6'd23;
    end else if (length[5:3] == 3'b100) begin
      code = 6'd22;
    end else if (length[5:2] == 4'b0111) begin
      code = 6'd21;
    end else if (length[5:2] == 4'b0110) begin
      code = 6'd20;
    end else if (length[5:4] == 2'b01) begin
      code = 6'd16 + {4'd0, length[2:1]};
    end else begin
      code = {2'b00, length[3:0]};
    end
    return code;
  endfunction

  // Match-length code from match length - 3
  function automatic logic [5:0] match_length_code(input logic [11:0] excess);
    logic [5:0] code;
    if (excess[11]) begin
      code = 6'd47;
    end else if (excess[10]) begin
      code = 6'd46;
    end else if (excess[9]) begin
      code = 6'd45;
    end else if (excess[8]) begin
      code = 6'd44;
    end else if (excess[7]) begin
      code = 6'd43;
    end else if (excess[6:5] == 2'b11) begin
      code = 6'd42;
    end else if (excess[6:4] == 3'b101) begin
      code = 6'd41;
    end else if (excess[6:4] == 3'b100) begin
      code = 6'd40;
    end else if (excess[6:3] == 4'b0111) begin
      code = 6'd39;
    end else if (excess[6:3] == 4'b0110) begin
      code = 6'd38;
    end else if (excess[6:2] == 5'b01011) begin
      code = 6'd37;
    end else if (excess[6:2] == 5'b01010) begin
      code = 6'd36;
    end else if (excess[6:5] == 2'b01) begin
      code = 6'd32 + {4'd0, excess[2:1]};
    end else begin
      code = {1'b0, excess[4:0]};
    end
    return code;
  endfunction

  // Offset code, the highest set bit
  function automatic logic [4:0] offset_code(input logic [16:0] value);
    logic [4:0] code;
    code = 5'd0;
    for (int i = 1; i < 17; i++) begin
      if (value[i]) begin
        code = 5'(i);
      end
    end
    return code;
  endfunction

  // Clamp an accuracy-log ceiling
  function automatic logic [3:0] clamp_ceiling(input logic [3:0] value, input logic [3:0] highest);
    logic [3:0] clamped;
    if (value < 4'd5) begin
      clamped = 4'd5;
    end else if (value > highest) begin
      clamped = highest;
    end else begin
      clamped = value;
    end
    return clamped;
  endfunction

  // Input skid buffer, without the reserved bits
  logic [59:0] skid_data [2];
  logic        skid_write_pointer;
  logic        skid_read_pointer;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_ready;
  logic        skid_push;
  logic        skid_pop;
  logic        head_valid;
  logic [59:0] head_data;

  assign in_ready = skid_ready & ~reset;
  assign skid_push = in_valid & in_ready;
  assign head_valid = skid_count != 2'd0;
  assign head_data = skid_data[skid_read_pointer];
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_data[skid_write_pointer] <= {in_data[63:62], in_data[57:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      skid_count <= 2'd0;
      skid_ready <= 1'b0;
    end else begin
      skid_write_pointer <= skid_write_pointer ^ skid_push;
      skid_read_pointer <= skid_read_pointer ^ skid_pop;
      skid_count <= skid_count_next;
      skid_ready <= skid_count_next != 2'd2;
    end
  end

  // Accept decision on the head beat
  logic [1:0] head_type;
  logic       head_block_beat;
  logic       head_closes;
  logic       head_opens;
  logic       head_start_bad;
  logic       block_open;
  logic       block_half;
  logic       close_in_flight;
  logic [1:0] request_state;
  logic       request_allowed;
  logic       open_allowed;

  assign head_type = head_data[59:58];
  assign head_block_beat = ~head_type[1];
  assign head_closes = (head_type == TypeEndOfBlock) | ((head_type == TypeSequence) & head_data[56]);
  assign head_opens = head_block_beat & ~block_open;
  assign head_start_bad = head_block_beat & (head_data[57] != head_opens);
  assign request_allowed = request_free & (request_state == RequestIdle);

  // Hold new blocks from the closing beat until block_control has seen close_pulse
  assign open_allowed = open_allow & ~close_in_flight;

  always_comb begin
    case (head_type)
      TypeConfiguration: skid_pop = head_valid;
      TypeStatusRequest: skid_pop = head_valid & request_allowed;
      default: skid_pop = head_valid & (block_open | open_allowed);
    endcase
  end

  // Block and request tracking
  always_ff @(posedge clk) begin
    if (reset) begin
      block_open <= 1'b0;
      block_half <= 1'b0;
      close_in_flight <= 1'b0;
      request_state <= RequestIdle;
    end else begin
      if (skid_pop && head_opens) begin
        block_half <= open_half;
      end

      if (skid_pop && head_block_beat) begin
        block_open <= ~head_closes;
      end

      if (skid_pop && head_block_beat && head_closes) begin
        close_in_flight <= 1'b1;
      end else if (close_pulse) begin
        close_in_flight <= 1'b0;
      end

      // Wait for request_free to fall before offering the next request
      case (request_state)
        RequestIdle: begin
          if (skid_pop && head_type == TypeStatusRequest) begin
            request_state <= RequestInPipeline;
          end
        end
        RequestInPipeline: begin
          if (request_pulse) begin
            request_state <= RequestAtFramer;
          end
        end
        default: begin
          if (!request_free) begin
            request_state <= RequestIdle;
          end
        end
      endcase
    end
  end

  // Parse stage registers
  logic        parse_valid;
  logic        parse_first;
  logic        parse_close;
  logic        parse_start_bad;
  logic [1:0]  parse_type;
  logic [55:0] parse_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      parse_valid <= 1'b0;
    end else begin
      parse_valid <= skid_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      parse_type <= head_type;
      parse_data <= head_data[55:0];
      parse_first <= head_opens;
      parse_close <= head_block_beat & head_closes;
      parse_start_bad <= head_start_bad;
    end
  end

  // Configuration register
  logic        config_clock;
  logic        config_write;
  logic [28:0] config_register;
  logic [16:0] config_limit;
  logic [16:0] window_field;
  logic [16:0] window_clamped;

  assign config_write = parse_valid & (parse_type == TypeConfiguration);
  assign window_field = parse_data[28:12];

  always_comb begin
    if (window_field == 17'd0 || (window_field[16] && window_field[15:0] != 16'd0)) begin
      window_clamped = 17'd65536;
    end else begin
      window_clamped = window_field;
    end
  end

  clock_gate u_config_gate (
    .clk        (clk),
    .enable     (config_write | reset),
    .test_enable(scan_enable),
    .gated_clk  (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (reset) begin
      config_register <= {17'd65536, 4'd8, 4'd9, 4'd9};
      config_limit <= 17'd65539;
    end else if (config_write) begin
      config_register <= {window_clamped, clamp_ceiling(parse_data[11:8], 4'd8), clamp_ceiling(parse_data[7:4], 4'd9), clamp_ceiling(parse_data[3:0], 4'd9)};
      config_limit <= window_clamped + 17'd3;
    end
  end

  // Capture the configuration at the first beat of a block
  logic [11:0] block_ceilings;
  logic [16:0] block_limit;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_ceilings <= 12'h899;
      block_limit <= 17'd65539;
    end else if (parse_valid && parse_first) begin
      block_ceilings <= config_register[11:0];
      block_limit <= config_limit;
    end
  end

  // Range checks
  logic [16:0] parse_literal;
  logic [16:0] parse_match;
  logic [21:0] parse_offset;
  logic [16:0] offset_limit;
  logic        literal_bad;
  logic        match_short;
  logic        match_long;
  logic        offset_bad;
  logic [1:0]  beat_error;

  assign parse_literal = parse_data[16:0];
  assign parse_match = parse_data[33:17];
  assign parse_offset = parse_data[55:34];
  assign offset_limit = parse_first ? config_limit : block_limit;
  assign literal_bad = (parse_literal[16:13] != 4'd0) | (parse_literal[12] & (parse_literal[11:0] != 12'd0));
  assign match_short = (parse_match[16:2] == 15'd0) & (parse_match[1:0] != 2'b11);
  assign match_long = (parse_match[16:13] != 4'd0) | (parse_match[12] & (parse_match[11:0] != 12'd0));
  assign offset_bad = (parse_offset == 22'd0) | (parse_offset[21:17] != 5'd0) | (parse_offset[16:0] > offset_limit);

  always_comb begin
    if (literal_bad) begin
      beat_error = 2'd1;
    end else if (match_short || match_long) begin
      beat_error = 2'd2;
    end else if (offset_bad) begin
      beat_error = 2'd3;
    end else begin
      beat_error = 2'd0;
    end
  end

  // Sequence length split at 4096 to keep the adders at 12 bits
  logic [12:0] low_length;
  logic        length_over;
  logic [12:0] length_value;
  logic [11:0] match_excess;

  assign low_length = {1'b0, parse_literal[11:0]} + {1'b0, parse_match[11:0]};
  assign length_over = parse_literal[12] | (parse_match[12] & (parse_literal[11:0] != 12'd0)) | (low_length[12] & (low_length[11:0] != 12'd0));
  assign length_value = {parse_match[12] | low_length[12], low_length[11:0]};
  assign match_excess = parse_match[11:0] - 12'd3;

  // Code stage registers
  logic        code_valid;
  logic [1:0]  code_type;
  logic        code_first;
  logic        code_close;
  logic        code_start_bad;
  logic [1:0]  code_beat_error;
  logic        code_length_over;
  logic [12:0] code_length_value;
  logic [53:0] code_record;

  always_ff @(posedge clk) begin
    if (reset) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= parse_valid & (parse_type != TypeConfiguration);
    end
  end

  // Carry a status request's configuration snapshot in the record bits
  always_ff @(posedge clk) begin
    if (parse_valid) begin
      code_type <= parse_type;
      code_first <= parse_first;
      code_close <= parse_close;
      code_start_bad <= parse_start_bad;
      code_beat_error <= beat_error;
      code_length_over <= length_over;
      code_length_value <= length_value;
      if (parse_type == TypeStatusRequest) begin
        code_record <= {25'd0, config_register};
      end else begin
        code_record <= {parse_offset[16:0], 1'b0, match_excess, parse_literal[12:0], offset_code(parse_offset[16:0]), literal_length_code(parse_literal[12:0])};
      end
    end
  end

  // Length sum check
  logic [12:0] length_sum;
  logic [12:0] sum_base;
  logic [12:0] low_total;
  logic        sum_over;
  logic        code_sequence;

  assign code_sequence = code_valid & (code_type == TypeSequence);
  assign sum_base = code_first ? 13'd0 : length_sum;
  assign low_total = {1'b0, sum_base[11:0]} + {1'b0, code_length_value[11:0]};
  assign sum_over = code_length_over | sum_base[12] | (code_length_value[12] & (sum_base != 13'd0)) | (low_total[12] & (low_total[11:0] != 12'd0));

  // Keep adding after an error, because the block is dropped by then
  always_ff @(posedge clk) begin
    if (reset) begin
      length_sum <= 13'd0;
    end else if (code_sequence) begin
      length_sum <= code_length_value[12] ? code_length_value : low_total;
    end else if (code_valid && code_first) begin
      length_sum <= 13'd0;
    end
  end

  // Count stage registers
  logic        count_valid;
  logic [1:0]  count_type;
  logic        count_first;
  logic        count_close;
  logic        count_start_bad;
  logic [1:0]  count_beat_error;
  logic        count_sum_over;
  logic [59:0] count_record;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= code_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (code_valid) begin
      count_type <= code_type;
      count_first <= code_first;
      count_close <= code_close;
      count_start_bad <= code_start_bad;
      count_beat_error <= code_beat_error;
      count_sum_over <= sum_over;
      // Insert the match-length code, which moves the upper snapshot bits of a request up by six
      count_record <= {code_record[53:6], match_length_code(code_record[35:24]), code_record[5:0]};
    end
  end

  // Block checks
  logic [10:0] sequence_count;
  logic [3:0]  block_error;
  logic [10:0] count_before;
  logic [3:0]  error_before;
  logic [3:0]  sequence_error;
  logic [3:0]  beat_block_error;
  logic        count_sequence;
  logic        count_block_beat;
  logic        sequence_taken;
  logic        beat_failed;
  logic [10:0] count_after;
  logic [3:0]  error_after;

  assign count_sequence = count_valid & (count_type == TypeSequence);
  assign count_block_beat = count_valid & ~count_type[1];
  assign count_before = count_first ? 11'd0 : sequence_count;
  assign error_before = count_first ? ErrorNone : block_error;

  always_comb begin
    if (count_beat_error != 2'd0) begin
      sequence_error = {2'd0, count_beat_error};
    end else if (count_before[10]) begin
      sequence_error = ErrorSequenceCount;
    end else if (count_sum_over) begin
      sequence_error = ErrorLengthSum;
    end else if (count_start_bad) begin
      sequence_error = ErrorBlockStart;
    end else begin
      sequence_error = ErrorNone;
    end
  end

  // An end-of-block beat can fail only the block-start check
  assign beat_block_error = count_sequence ? sequence_error : (count_start_bad ? ErrorBlockStart : ErrorNone);
  assign sequence_taken = count_sequence & (error_before == ErrorNone) & (sequence_error == ErrorNone);
  assign beat_failed = count_block_beat & (error_before == ErrorNone) & (beat_block_error != ErrorNone);
  assign count_after = count_before + {10'd0, sequence_taken};
  assign error_after = beat_failed ? beat_block_error : error_before;

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_count <= 11'd0;
      block_error <= ErrorNone;
    end else if (count_valid) begin
      sequence_count <= count_after;
      block_error <= error_after;
    end
  end

  // Pair records into buffer words
  logic [59:0] even_record;
  logic        pair_write;
  logic        close_write;
  logic        count_closes;

  assign count_closes = count_valid & count_close;
  assign pair_write = sequence_taken & count_before[0];
  assign close_write = count_closes & (error_after == ErrorNone) & count_after[0];

  always_ff @(posedge clk) begin
    if (sequence_taken && !count_before[0]) begin
      even_record <= count_record;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_write_enable <= 1'b0;
    end else begin
      buffer_write_enable <= pair_write | close_write;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_write || close_write) begin
      buffer_write_half <= block_half;
      buffer_write_index <= count_before[9:1];
      buffer_write_data[63:0] <= {4'd0, (sequence_taken && !count_before[0]) ? count_record : even_record};
      buffer_write_data[127:64] <= {4'd0, pair_write ? count_record : 60'd0};
    end
  end

  // Close and request outputs
  logic [15:0] block_counter;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_counter <= 16'd0;
      close_pulse <= 1'b0;
      request_pulse <= 1'b0;
    end else begin
      close_pulse <= count_closes;
      request_pulse <= count_valid & (count_type == TypeStatusRequest);
      if (count_closes) begin
        block_counter <= block_counter + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      close_block <= 16'd0;
      close_sequences <= 11'd0;
      close_error <= ErrorNone;
      close_ceilings <= 12'h899;
      request_block <= 16'd0;
      request_config <= 29'd0;
    end else begin
      if (count_closes) begin
        close_block <= block_counter;
        close_sequences <= count_after;
        close_error <= error_after;
        close_ceilings <= block_ceilings;
      end
      if (count_valid && count_type == TypeStatusRequest) begin
        request_block <= block_counter;
        request_config <= {count_record[34:12], count_record[5:0]};
      end
    end
  end

  // Histograms
  logic histogram_enable;
  logic histogram_clock_ll;
  logic histogram_clock_ml;
  logic histogram_clock_of;
  logic [5:0] count_ll_code;
  logic [5:0] count_ml_code;
  logic [4:0] count_of_code;

  assign histogram_enable = reset | (count_valid & (count_first | (count_type == TypeSequence)));
  assign count_ll_code = count_record[5:0];
  assign count_ml_code = count_record[11:6];
  assign count_of_code = count_record[16:12];

  clock_gate u_histogram_gate_ll (
    .clk        (clk),
    .enable     (histogram_enable),
    .test_enable(scan_enable),
    .gated_clk  (histogram_clock_ll)
  );

  clock_gate u_histogram_gate_ml (
    .clk        (clk),
    .enable     (histogram_enable),
    .test_enable(scan_enable),
    .gated_clk  (histogram_clock_ml)
  );

  clock_gate u_histogram_gate_of (
    .clk        (clk),
    .enable     (histogram_enable),
    .test_enable(scan_enable),
    .gated_clk  (histogram_clock_of)
  );

  // Count each code, restarting at the first beat of a block
  always_ff @(posedge histogram_clock_ll) begin
    for (int i = 0; i < 32; i++) begin
      if (reset || (count_first && !(sequence_taken && count_ll_code == 6'(i)))) begin
        histogram_ll[11*i +: 11] <= 11'd0;
      end else if (count_first) begin
        histogram_ll[11*i +: 11] <= 11'd1;
      end else if (sequence_taken && count_ll_code == 6'(i)) begin
        histogram_ll[11*i +: 11] <= histogram_ll[11*i +: 11] + 11'd1;
      end
    end
  end

  always_ff @(posedge histogram_clock_ml) begin
    for (int i = 0; i < 48; i++) begin
      if (reset || (count_first && !(sequence_taken && count_ml_code == 6'(i)))) begin
        histogram_ml[11*i +: 11] <= 11'd0;
      end else if (count_first) begin
        histogram_ml[11*i +: 11] <= 11'd1;
      end else if (sequence_taken && count_ml_code == 6'(i)) begin
        histogram_ml[11*i +: 11] <= histogram_ml[11*i +: 11] + 11'd1;
      end
    end
  end

  always_ff @(posedge histogram_clock_of) begin
    for (int i = 0; i < 17; i++) begin
      if (reset || (count_first && !(sequence_taken && count_of_code == 5'(i)))) begin
        histogram_of[11*i +: 11] <= 11'd0;
      end else if (count_first) begin
        histogram_of[11*i +: 11] <= 11'd1;
      end else if (sequence_taken && count_of_code == 5'(i)) begin
        histogram_of[11*i +: 11] <= histogram_of[11*i +: 11] + 11'd1;
      end
    end
  end

endmodule
