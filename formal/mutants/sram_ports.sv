// SRAM wrappers as empty boxes, whose ports become ports of the unit.
(* blackbox *)
module kd_sram_head (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data
);
endmodule

(* blackbox *)
module kd_sram_history (
  input  logic        clk,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [7:0]  a_address,
  input  logic [31:0] a_write_data,
  output logic [31:0] a_read_data,
  input  logic        b_enable,
  input  logic [7:0]  b_address,
  output logic [31:0] b_read_data
);
endmodule

(* blackbox *)
module kd_sram_bank (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);
endmodule

(* blackbox *)
module kd_sram_index (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  output logic [47:0] read_data
);
endmodule
