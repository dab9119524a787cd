// Free block prefetch queue
module cw_prefetch_queue (
  input  logic         clk_dq,
  input  logic         dq_rst_next,
  input  logic         dq_clear,
  input  logic         core_active_dq,
  input  logic         clk_core,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         fr_valid,
  output logic         fr_ready,
  input  logic [63:0]  fr_ptr,
  output logic         fr_request,
  input  logic [10:0]  low_mark,
  input  logic [10:0]  high_mark,
  input  logic [5:0]   window_level,
  output logic [7:0]   pf_pairs,
  input  logic         pf_read,
  output logic [127:0] pf_data,
  output logic         pf_data_valid
);

  function automatic logic [8:0] gray_to_binary(input logic [8:0] gray);
    logic [8:0] binary;
    binary[8] = gray[8];
    for (int index = 7; index >= 0; index--) begin
      binary[index] = binary[index+1] ^ gray[index];
    end
    return binary;
  endfunction

  logic        accept;
  logic [8:0]  write_words;
  logic [8:0]  write_gray;
  logic [1:0]  write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic        write_clk;
  logic [8:0]  read_code_dq;
  logic [7:0]  read_pairs_dq;
  logic [8:0]  read_words_dq;
  logic [8:0]  used_dq;
  logic        request_dq;
  logic [8:0]  write_gray_core;
  logic [8:0]  write_words_core;
  logic [8:0]  write_words_core_next;
  logic [7:0]  pairs_next;
  logic [8:0]  read_words;
  logic [8:0]  read_code;
  logic [8:0]  queued_words;
  logic        read_go;
  logic        read_enable;
  logic [6:0]  read_address_even;
  logic [6:0]  read_address_odd;
  logic        read_parity;
  logic        data_parity;
  logic        data_valid;
  logic [63:0] data_even;
  logic [63:0] data_odd;
  logic [10:0] level;
  logic        request_core;

  assign accept = fr_valid && fr_ready;

  // Count accepted words, which only a reset of both domains clears
  always_ff @(posedge clk_dq) begin
    if (dq_clear) begin
      write_words <= '0;
      write_enable <= '0;
      write_gray <= '0;
    end else begin
      if (accept) begin
        write_words <= write_words + 9'd1;
      end
      write_enable[0] <= accept && !write_words[0];
      write_enable[1] <= accept && write_words[0];
      write_gray <= write_words ^ (write_words >> 1);
    end
    write_address <= write_words[7:1];
  end

  // Register the refill word before the macro
  cw_clock_gate u_write_gate (
    .clk       (clk_dq),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= fr_ptr;
  end

  // Write even words to one macro and odd words to the other
  cw_prefetch_ram u_ram_even (
    .clk_dq        (clk_dq),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data),
    .clk_core      (clk_core),
    .read_enable   (read_enable),
    .read_address  (read_address_even),
    .read_data     (data_even)
  );

  cw_prefetch_ram u_ram_odd (
    .clk_dq        (clk_dq),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data),
    .clk_core      (clk_core),
    .read_enable   (read_enable),
    .read_address  (read_address_odd),
    .read_data     (data_odd)
  );

  // Bring the read pointer into the refill domain
  cw_sync #(.WIDTH(9)) u_read_to_dq (
    .clk      (clk_dq),
    .data_in  (read_code),
    .data_out (read_code_dq)
  );

  assign read_pairs_dq = 8'(gray_to_binary({1'b0, read_code_dq[8:1]}));

  always_ff @(posedge clk_dq) begin
    read_words_dq <= {read_pairs_dq, read_code_dq[0]};
  end

  assign used_dq = write_words - read_words_dq;

  // Accept a word next cycle while the queue has room for it, the core runs and the refill side is out of reset
  always_ff @(posedge clk_dq) begin
    fr_ready <= !dq_rst_next && core_active_dq && ((used_dq < 9'd255) || ((used_dq == 9'd255) && !accept));
  end

  // Register the refill request in the refill domain
  cw_sync #(.WIDTH(1)) u_request_to_dq (
    .clk      (clk_dq),
    .data_in  (request_core),
    .data_out (request_dq)
  );

  always_ff @(posedge clk_dq) begin
    fr_request <= request_dq && core_active_dq && !dq_rst_next;
  end

  // Bring the write pointer into the core domain
  cw_sync #(.WIDTH(9)) u_write_to_core (
    .clk      (clk_core),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  assign write_words_core_next = gray_to_binary(write_gray_core);

  always_ff @(posedge clk_core) begin
    write_words_core <= write_words_core_next;
  end

  assign queued_words = write_words_core - read_words;

  // Offer whole pairs of words from a register, where pf_read only chooses between the two next values
  assign pairs_next = 8'((write_words_core_next - read_words) >> 1);

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      pf_pairs <= '0;
    end else if (read_go) begin
      pf_pairs <= pairs_next - 8'd1;
    end else begin
      pf_pairs <= pairs_next;
    end
  end

  assign read_go = pf_read && (pf_pairs != 8'd0) && !core_rst;

  // Empty the queue during a core reset by following the write pointer
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      read_words <= write_words_core;
    end else if (read_go) begin
      read_words <= read_words + 9'd2;
    end
  end

  // Publish the read pointer as a Gray pair count and a fixed parity, so a pair read changes one bit
  always_ff @(posedge clk_core) begin
    read_code <= {read_words[8:1] ^ (read_words[8:1] >> 1), read_words[0]};
  end

  // Address both macros. After a reset at an odd word, the odd macro holds the first word of a pair.
  always_ff @(posedge clk_core) begin
    read_address_even <= read_words[7:1] + {6'd0, read_words[0]};
    read_address_odd <= read_words[7:1];
    read_parity <= read_words[0];
    data_parity <= read_parity;
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      read_enable <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_enable <= read_go;
      data_valid <= read_enable;
    end
  end

  // Order the eight pointers of a pair, first in at the bottom
  assign pf_data = data_parity ? {data_even, data_odd} : {data_odd, data_even};
  assign pf_data_valid = data_valid;

  // Count pointers in the queue and in the window, whose level includes its reads under way
  always_ff @(posedge clk_core) begin
    level <= {queued_words, 2'b00} + {5'd0, window_level};
  end

  // Request refills below the low mark until the level rises above the high mark
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      request_core <= 1'b0;
    end else if (level < low_mark) begin
      request_core <= 1'b1;
    end else if (level > high_mark) begin
      request_core <= 1'b0;
    end
  end

endmodule
