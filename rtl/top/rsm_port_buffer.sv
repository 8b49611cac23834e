// Traversal port buffer

module rsm_port_buffer #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
    BUFx2_ASAP7_75t_R u_buffer (
      .A(data_in[i]),
      .Y(data_out[i])
    );
  end

endmodule
