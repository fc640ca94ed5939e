// Payload words and segment contexts of one flow.
module rxe_flow_buffer
  import rxe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // WRITE
  input  logic write_valid,
  input  logic write_first,
  input  logic write_last,
  input  logic [1:0] write_bytes,               // valid bytes minus one
  input  logic [31:0] write_data,
  input  logic [CONTEXT_BITS-1:0] write_context,
  input  logic [TAG_BITS-1:0] write_tag,

  // HEAD BYTE
  input  logic take,
  output logic head_valid,
  output logic [7:0] head_byte,
  output logic head_last,                       // the byte ends its segment
  output logic credit,                          // a word has been scanned out

  // SEGMENTS
  input  logic context_next,
  output logic [CONTEXT_BITS-1:0] segment_context,
  input  logic verdict_next,
  output logic [TAG_BITS-1:0] segment_tag,
  output logic busy
);

  localparam int POINTER_BITS = $clog2(BUFFER_WORDS);

  // WORDS
  logic [31:0] word_data [BUFFER_WORDS];
  logic [1:0] word_bytes [BUFFER_WORDS];
  logic word_last [BUFFER_WORDS];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS:0] count_q;

  // HEAD
  logic head_valid_q;
  logic [31:0] head_data_q;
  logic [1:0] head_bytes_q;
  logic head_last_q;
  logic [1:0] byte_index_q;

  // SEGMENT QUEUE
  logic [CONTEXT_BITS-1:0] context_q [2];
  logic [TAG_BITS-1:0] tag_q [2];
  logic segment_write_q;
  logic segment_scan_q;
  logic segment_verdict_q;
  logic [1:0] segments_q;

  logic head_done;
  logic head_load;

  // The depth need not be a power of two, so pointers wrap at the last word.
  function automatic logic [POINTER_BITS-1:0] next_pointer(logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(BUFFER_WORDS - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  assign head_done = take && (byte_index_q == head_bytes_q);
  assign head_load = (!head_valid_q || head_done) && (count_q != '0);

  // STORE
  always_ff @(posedge clk) begin
    if (write_valid) begin
      word_data[write_pointer_q] <= write_data;
      word_bytes[write_pointer_q] <= write_bytes;
      word_last[write_pointer_q] <= write_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (write_valid) begin
        write_pointer_q <= next_pointer(write_pointer_q);
      end
      if (head_load) begin
        read_pointer_q <= next_pointer(read_pointer_q);
      end
      count_q <= count_q + (POINTER_BITS + 1)'(write_valid) - (POINTER_BITS + 1)'(head_load);
    end
  end

  // HEAD WORD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      byte_index_q <= '0;
    end else begin
      if (head_load) begin
        head_valid_q <= 1'b1;
        byte_index_q <= '0;
      end else if (head_done) begin
        head_valid_q <= 1'b0;
        byte_index_q <= '0;
      end else if (take) begin
        byte_index_q <= byte_index_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data_q <= word_data[read_pointer_q];
      head_bytes_q <= word_bytes[read_pointer_q];
      head_last_q <= word_last[read_pointer_q];
    end
  end

  assign credit = head_done;
  assign head_valid = head_valid_q;
  assign head_byte = head_data_q[{byte_index_q, 3'd0} +: 8];
  assign head_last = head_last_q && (byte_index_q == head_bytes_q);

  // SEGMENTS
  always_ff @(posedge clk) begin
    if (write_valid && write_first) begin
      context_q[segment_write_q] <= write_context;
      tag_q[segment_write_q] <= write_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_write_q <= 1'b0;
      segment_scan_q <= 1'b0;
      segment_verdict_q <= 1'b0;
      segments_q <= '0;
    end else begin
      if (write_valid && write_first) begin
        segment_write_q <= !segment_write_q;
      end
      if (context_next) begin
        segment_scan_q <= !segment_scan_q;
      end
      if (verdict_next) begin
        segment_verdict_q <= !segment_verdict_q;
      end
      segments_q <= segments_q + 2'(write_valid && write_first) - 2'(verdict_next);
    end
  end

  assign segment_context = context_q[segment_scan_q];
  assign segment_tag = tag_q[segment_verdict_q];
  assign busy = segments_q != '0;

endmodule
