// Response FIFO

module ecm_alloc_response_fifo #(
  parameter int PUSHES = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [PUSHES-1:0]      push_valid,
  input  logic [PUSHES-1:0][15:0] push_data,
  output logic [4:0]             free_entries,
  output logic                   resp_valid,
  input  logic                   resp_ready,
  output logic [15:0]            resp_data
);

  wire [15:0] entries [16];
  logic [3:0] write_pointer_q;
  logic [3:0] read_pointer_q;
  logic [4:0] count_q;
  logic resp_valid_q;
  logic [15:0] resp_data_q;
  logic [PUSHES-1:0][3:0] slot;
  logic [2:0] push_count;
  logic take;

  assign free_entries = 5'd16 - count_q;

  // Place the pushes of one cycle in consecutive entries
  always_comb begin
    logic [3:0] offset;
    offset = write_pointer_q;
    push_count = '0;
    for (int index = 0; index < PUSHES; index++) begin
      slot[index] = offset;
      offset = offset + 4'(push_valid[index]);
      push_count = push_count + 3'(push_valid[index]);
    end
  end

  // Gate each entry's clock unless a push writes it
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic [PUSHES-1:0] hit;
    logic entry_clk;
    logic [15:0] data;
    logic [15:0] word_q;

    always_comb begin
      data = '0;
      for (int index = 0; index < PUSHES; index++) begin
        hit[index] = push_valid[index] & (slot[index] == 4'(entry));
        data = data | (hit[index] ? push_data[index] : '0);
      end
    end

    ecm_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (|hit),
      .reset      (rst),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= data;
    end

    assign entries[entry] = word_q;
  end

  // Refill the output register whenever it is empty or taken
  assign take = (count_q != '0) & (~resp_valid_q | resp_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      resp_valid_q <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + 4'(push_count);
      read_pointer_q <= read_pointer_q + 4'(take);
      count_q <= count_q + 5'(push_count) - 5'(take);
      if (take) begin
        resp_valid_q <= 1'b1;
      end else if (resp_ready) begin
        resp_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      resp_data_q <= entries[read_pointer_q];
    end
  end

  assign resp_valid = resp_valid_q;
  assign resp_data = resp_data_q;

endmodule
