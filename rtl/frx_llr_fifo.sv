module frx_llr_fifo #(
  parameter int WIDTH = 127,
  parameter int DEPTH = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             write,
  input  logic             push,
  input  logic [WIDTH-1:0] write_data,
  input  logic             pop,
  output logic             filled,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER = $clog2(DEPTH);
  localparam logic [POINTER-1:0] LAST = POINTER'(DEPTH - 1);

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [POINTER-1:0] tail;
  logic [POINTER-1:0] front;
  logic [POINTER:0]   count;

  // every offered beat is written to the free entry at the tail, and only a push keeps it, so the
  // late ldpc_llr_ready behind push steers the pointers and never the entries' enables
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write && tail == POINTER'(i))
        entry[i] <= write_data;
    end
  end

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
      front <= '0;
      count <= '0;
    end else if (flush) begin
      tail <= '0;
      front <= '0;
      count <= '0;
    end else begin
      if (push)
        tail <= (tail == LAST) ? '0 : tail + 1'b1;
      if (pop)
        front <= (front == LAST) ? '0 : front + 1'b1;
      count <= count + (POINTER+1)'(push) - (POINTER+1)'(pop);
    end
  end

  assign filled = count != '0;

  // head without a read past the last entry
  always_comb begin
    head = entry[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (front == POINTER'(i))
        head = entry[i];
    end
  end

  write_to_free_entry : assert property (
    @(posedge clk) disable iff (!rst_n || flush)
    write |-> count < (POINTER+1)'(DEPTH)
  );

  pop_when_filled : assert property (
    @(posedge clk) disable iff (!rst_n || flush)
    pop |-> filled
  );

endmodule
