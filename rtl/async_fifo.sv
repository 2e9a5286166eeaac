// Asynchronous FIFO with Gray pointers

module async_fifo #(
  parameter int WIDTH = 32,
  parameter int ADDR_BITS = 3
) (
  // write side
  input  logic write_clk,
  input  logic write_clear,
  input  logic push,
  input  logic [WIDTH-1:0] write_data,
  output logic [ADDR_BITS:0] write_free,

  // read side
  input  logic read_clk,
  input  logic read_clear,
  input  logic pop,
  output logic read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [ADDR_BITS:0] write_bin;
  logic [ADDR_BITS:0] write_gray;
  logic [ADDR_BITS:0] read_gray_sync;
  logic [ADDR_BITS:0] read_bin_sync;
  logic [ADDR_BITS:0] read_bin;
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] write_gray_sync;
  logic [ADDR_BITS:0] write_bin_next;
  logic [ADDR_BITS:0] read_bin_next;
  logic do_push;
  logic do_pop;

  // Gray to binary
  function automatic logic [ADDR_BITS:0] gray_to_bin(input logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] bin;
    bin[ADDR_BITS] = gray[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      bin[i] = bin[i + 1] ^ gray[i];
    end
    return bin;
  endfunction

  // Each side shows no room and no entry while its clear holds, because the
  // other side's pointer that it compares with may still be the old one.

  // Write side
  assign read_bin_sync = gray_to_bin(read_gray_sync);
  assign write_free = write_clear ? '0 : (ADDR_BITS + 1)'(DEPTH) - (write_bin - read_bin_sync);
  assign do_push = push && (write_free != '0);
  assign write_bin_next = write_bin + 1'b1;

  // The pointers belong to neither domain's reset: each side clears its
  // own synchronously, in step with the other side.
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (do_push) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (do_push) begin
      storage[write_bin[ADDR_BITS-1:0]] <= write_data;
    end
  end

  sync_2ff #(.WIDTH(ADDR_BITS + 1)) u_read_sync (
    .clk(write_clk),
    .rst_n(1'b1),
    .d(read_gray),
    .q(read_gray_sync)
  );

  // Read side
  assign read_valid = (write_gray_sync != read_gray) && !read_clear;
  assign read_data = storage[read_bin[ADDR_BITS-1:0]];
  assign do_pop = pop && read_valid;
  assign read_bin_next = read_bin + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (do_pop) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  sync_2ff #(.WIDTH(ADDR_BITS + 1)) u_write_sync (
    .clk(read_clk),
    .rst_n(1'b1),
    .d(write_gray),
    .q(write_gray_sync)
  );

endmodule
