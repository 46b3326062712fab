// Output packet framer

module framer (
  input  logic        clk,
  input  logic        reset_in,
  input  logic        scan_enable,
  input  logic        descriptor_push,
  output logic        descriptor_ready,
  input  logic [15:0] descriptor_block,
  input  logic [3:0]  descriptor_error,
  input  logic [10:0] descriptor_sequences,
  input  logic [11:0] descriptor_logs,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [63:0] word_data,
  input  logic [3:0]  word_bytes,
  input  logic        word_last,
  input  logic [15:0] section_bytes,
  input  logic        request_pulse,
  input  logic [15:0] request_block,
  input  logic [28:0] request_config,
  output logic        request_free,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic [3:0]  out_bytes,
  output logic        out_last
);

  localparam logic [7:0] SECTION_PACKET = 8'd1;
  localparam logic [7:0] BLOCK_STATUS_PACKET = 8'd2;
  localparam logic [7:0] REQUESTED_STATUS_PACKET = 8'd3;

  typedef enum logic [2:0] {
    IDLE,
    REQUEST_HEADER,
    REQUEST_CONFIG,
    SECTION_HEADER,
    SECTION_WORDS,
    STATUS_HEADER,
    STATUS_BODY
  } step_t;

  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  // Descriptor queue
  logic [1:0]       entry_valid;
  logic [42:0]      entry_0;
  logic [42:0]      entry_1;
  logic        write_pointer;
  logic        read_pointer;
  logic        descriptor_pop;

  assign descriptor_ready = !entry_valid[write_pointer];

  logic       entry_clk_0;
  logic       entry_clk_1;
  logic [1:0] entry_write;

  assign entry_write[0] = descriptor_push && !write_pointer;
  assign entry_write[1] = descriptor_push && write_pointer;

  clock_gate u_entry_gate_0 (
    .clk        (clk),
    .enable     (entry_write[0] || reset),
    .test_enable(scan_enable),
    .gated_clk  (entry_clk_0)
  );

  clock_gate u_entry_gate_1 (
    .clk        (clk),
    .enable     (entry_write[1] || reset),
    .test_enable(scan_enable),
    .gated_clk  (entry_clk_1)
  );

  always_ff @(posedge entry_clk_0) begin
    entry_0 <= {descriptor_block, descriptor_error, descriptor_sequences, descriptor_logs};
  end

  always_ff @(posedge entry_clk_1) begin
    entry_1 <= {descriptor_block, descriptor_error, descriptor_sequences, descriptor_logs};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 2'b00;
    end else begin
      if (entry_write[0]) begin
        entry_valid[0] <= 1'b1;
      end else if (descriptor_pop && !read_pointer) begin
        entry_valid[0] <= 1'b0;
      end
      if (entry_write[1]) begin
        entry_valid[1] <= 1'b1;
      end else if (descriptor_pop && read_pointer) begin
        entry_valid[1] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (descriptor_push) begin
        write_pointer <= !write_pointer;
      end
      if (descriptor_pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // Held status request
  logic        request_clk;
  logic        request_valid;
  logic [15:0] held_block;
  logic [28:0] held_config;
  logic        request_done;

  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (request_pulse || reset),
    .test_enable(scan_enable),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    held_block <= request_block;
    held_config <= request_config;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else if (request_pulse) begin
      request_valid <= 1'b1;
    end else if (request_done) begin
      request_valid <= 1'b0;
    end
  end

  assign request_free = !request_valid;

  // Output skid buffer, slot 0 drives the port
  logic        slot_valid [2];
  logic [63:0] slot_data [2];
  logic [3:0]  slot_bytes [2];
  logic        slot_last [2];
  logic        space;
  logic        pop;
  logic        push;
  logic [63:0] push_data;
  logic [3:0]  push_bytes;
  logic        push_last;

  assign space = !slot_valid[1];
  assign pop = slot_valid[0] && out_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid[0] <= 1'b0;
      slot_valid[1] <= 1'b0;
    end else begin
      slot_valid[0] <= (slot_valid[0] && !pop) || slot_valid[1] || push;
      slot_valid[1] <= (slot_valid[1] || (push && slot_valid[0])) && !pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && slot_valid[1]) begin
      slot_data[0] <= slot_data[1];
    end else if (push && (!slot_valid[0] || pop)) begin
      slot_data[0] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (push && slot_valid[0] && !pop) begin
      slot_data[1] <= push_data;
    end
  end

  // Reset the byte count and last flag, so that no control output is unknown
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_bytes[0] <= 4'd0;
      slot_last[0] <= 1'b0;
      slot_bytes[1] <= 4'd0;
      slot_last[1] <= 1'b0;
    end else begin
      if (pop && slot_valid[1]) begin
        slot_bytes[0] <= slot_bytes[1];
        slot_last[0] <= slot_last[1];
      end else if (push && (!slot_valid[0] || pop)) begin
        slot_bytes[0] <= push_bytes;
        slot_last[0] <= push_last;
      end
      if (push && slot_valid[0] && !pop) begin
        slot_bytes[1] <= push_bytes;
        slot_last[1] <= push_last;
      end
    end
  end

  assign out_valid = slot_valid[0] && !reset;
  assign out_data = slot_data[0];
  assign out_bytes = slot_bytes[0] & {4{!reset}};
  assign out_last = slot_last[0] && !reset;

  // Packet sequencing
  step_t       step;
  logic [15:0] blocks_sent;
  logic [15:0] section_length;
  logic [15:0] head_block;
  logic [3:0]  head_error;
  logic [10:0] head_sequences;
  logic [11:0] head_logs;
  logic        request_due;

  assign {head_block, head_error, head_sequences, head_logs} = (read_pointer ? entry_1 : entry_0);
  assign request_due = request_valid && held_block == blocks_sent;

  assign word_ready = step == SECTION_WORDS && space;

  always_comb begin
    push = 1'b0;
    push_data = 64'd0;
    push_bytes = 4'd8;
    push_last = 1'b0;
    case (step)
      REQUEST_HEADER: begin
        push = space;
        push_data = {40'd0, held_block, REQUESTED_STATUS_PACKET};
        push_bytes = 4'd0;
      end
      REQUEST_CONFIG: begin
        push = space;
        push_data = {35'd0, held_config};
        push_last = 1'b1;
      end
      SECTION_HEADER: begin
        push = space;
        push_data = {40'd0, head_block, SECTION_PACKET};
        push_bytes = 4'd0;
      end
      SECTION_WORDS: begin
        push = word_valid && space;
        push_data = word_data;
        push_bytes = word_bytes;
        push_last = word_last;
      end
      STATUS_HEADER: begin
        push = space;
        push_data = {40'd0, head_block, BLOCK_STATUS_PACKET};
        push_bytes = 4'd0;
      end
      STATUS_BODY: begin
        push = space;
        push_data = {16'd0, head_error, head_logs, 5'd0, head_error == 4'd0 ? head_sequences : 11'd0, section_length};
        push_last = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign request_done = step == REQUEST_CONFIG && push;
  assign descriptor_pop = step == STATUS_BODY && push;

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= IDLE;
      blocks_sent <= 16'd0;
    end else begin
      case (step)
        IDLE: begin
          if (request_due) begin
            step <= REQUEST_HEADER;
          end else if (entry_valid[read_pointer]) begin
            step <= step_t'(head_error == 4'd0 ? SECTION_HEADER : STATUS_HEADER);
          end
        end
        REQUEST_HEADER: begin
          if (push) begin
            step <= REQUEST_CONFIG;
          end
        end
        REQUEST_CONFIG: begin
          if (push) begin
            step <= IDLE;
          end
        end
        SECTION_HEADER: begin
          if (push) begin
            step <= SECTION_WORDS;
          end
        end
        SECTION_WORDS: begin
          if (push && word_last) begin
            step <= STATUS_HEADER;
          end
        end
        STATUS_HEADER: begin
          if (push) begin
            step <= STATUS_BODY;
          end
        end
        STATUS_BODY: begin
          if (push) begin
            step <= IDLE;
            blocks_sent <= blocks_sent + 16'd1;
          end
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  // Take the section length with the last word, zero for a block with an error
  always_ff @(posedge clk) begin
    if (step == IDLE) begin
      section_length <= 16'd0;
    end else if (step == SECTION_WORDS && push && word_last) begin
      section_length <= section_bytes;
    end
  end

  // Check the handshakes of the feeding units
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(descriptor_push && !descriptor_ready));
      assert (!(request_pulse && request_valid));
    end
  end

endmodule
