// Row operand switchbox
module row_switchbox
  import cgra_pkg::*;
(
  input  logic [63:0] link_word,
  input  logic [63:0] bank0_word,
  input  logic [63:0] bank1_word,
  input  logic [31:0] pe0_rf_a,
  input  logic [31:0] pe0_rf_b,
  input  logic [31:0] pe1_rf_a,
  input  logic [31:0] pe1_rf_b,
  input  logic [2:0]  pe0_src_a,
  input  logic [2:0]  pe0_src_b,
  input  logic [2:0]  pe1_src_a,
  input  logic [2:0]  pe1_src_b,
  output logic [31:0] pe0_a,
  output logic [31:0] pe0_b,
  output logic [31:0] pe1_a,
  output logic [31:0] pe1_b
);

  function automatic logic [31:0] select_operand(
    input logic [2:0]  source,
    input logic [63:0] link,
    input logic [63:0] bank0,
    input logic [63:0] bank1,
    input logic [31:0] own_rf,
    input logic [31:0] other_rf
  );
    case (source)
      SRC_LINK_LO:  select_operand = link[31:0];
      SRC_LINK_HI:  select_operand = link[63:32];
      SRC_RF_OWN:   select_operand = own_rf;
      SRC_RF_OTHER: select_operand = other_rf;
      SRC_BANK0_LO: select_operand = bank0[31:0];
      SRC_BANK0_HI: select_operand = bank0[63:32];
      SRC_BANK1_LO: select_operand = bank1[31:0];
      default:      select_operand = bank1[63:32];
    endcase
  endfunction

  // Select each operand, register-file ports by operand letter
  assign pe0_a = select_operand(pe0_src_a, link_word, bank0_word, bank1_word, pe0_rf_a, pe1_rf_a);
  assign pe0_b = select_operand(pe0_src_b, link_word, bank0_word, bank1_word, pe0_rf_b, pe1_rf_b);
  assign pe1_a = select_operand(pe1_src_a, link_word, bank0_word, bank1_word, pe1_rf_a, pe0_rf_a);
  assign pe1_b = select_operand(pe1_src_b, link_word, bank0_word, bank1_word, pe1_rf_b, pe0_rf_b);

endmodule
