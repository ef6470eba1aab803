// Behavioural model of the ECP5 global clock buffer, for simulation only.
`timescale 1ns / 1ps
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  assign CLKO = CLKI & CE;

endmodule
