// Mark port register

module cce_mark_port
  import cce_pkg::*;
#(
  localparam int BANK_ID_BITS = $clog2(BANKS)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  engine_ready,

  input  logic                  mark_valid,
  output logic                  mark_ready,
  input  logic [MARK_BITS-1:0]  mark_data,

  output logic                  entry_valid,
  output logic [ENTRY_BITS-1:0] entry,
  input  logic                  entry_take,
  input  logic                  window_room_next
);

  logic                 accept;
  logic                 held_next;
  logic [MARK_BITS-1:0]    record;
  logic [BANK_ID_BITS-1:0] bank;
  logic [INDEX_BITS-1:0]   index;

  assign accept = mark_valid & mark_ready;
  assign held_next = accept | (entry_valid & ~entry_take);

  // Hold the record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      record <= mark_data;
    end
  end

  // Look one edge ahead for mark_ready
  // The flag is set only when the register will be empty, or sure to move into a
  // free window slot, at the next edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_ready <= 1'b0;
    end else begin
      mark_ready <= engine_ready & (~held_next | window_room_next);
    end
  end

  // Hash the key
  cce_hash u_hash (
    .key   (record[MARK_BITS-1:MARK_BITS-KEY_BITS]),
    .bank  (bank),
    .index (index)
  );

  assign entry = {bank, index, record[BYTES_BITS+QUEUE_BITS-1:0]};

endmodule
