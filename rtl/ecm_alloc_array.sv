// Wrapped-diagonal wavefront array

module ecm_alloc_array #(
  parameter int ROWS = 16
) (
  input  logic [3:0]            diagonal,
  input  logic [ROWS-1:0][15:0] rotated_request,
  output logic [ROWS-1:0]       row_grant,
  output logic [ROWS-1:0][3:0]  row_phy,
  output logic [15:0]           column_grant
);

  logic [ROWS-1:0][15:0] granted;
  logic [15:0] rotated_column_grant;

  // Sweep the diagonals from the priority one. Column j of a request stands for
  // phy (j + diagonal) mod 16, so the priority diagonal is stage 0 here.
  always_comb begin
    logic [ROWS-1:0] row_free;
    logic [15:0] column_free;
    row_free = '1;
    column_free = '1;
    granted = '0;
    for (int stage = 0; stage < 16; stage++) begin
      for (int row = 0; row < ROWS; row++) begin
        automatic logic [3:0] column = 4'(stage - row);
        if (rotated_request[row][column] && row_free[row] && column_free[column]) begin
          granted[row][column] = 1'b1;
          row_free[row] = 1'b0;
          column_free[column] = 1'b0;
        end
      end
    end
    row_grant = ~row_free;
    rotated_column_grant = ~column_free;
  end

  // Map the granted columns back to phy numbers
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      logic [3:0] rotated_index;
      rotated_index = '0;
      for (int column = 0; column < 16; column++) begin
        rotated_index = rotated_index | ({4{granted[row][column]}} & 4'(column));
      end
      row_phy[row] = rotated_index + diagonal;
    end
  end

  assign column_grant = 16'({rotated_column_grant, rotated_column_grant} >> (5'd16 - {1'b0, diagonal}));

endmodule
