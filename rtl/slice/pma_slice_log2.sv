// Base-2 logarithm of a normalized value in 2^-10 units, from a 32-entry correction table.
module pma_slice_log2 (
  input  logic [5:0]  exponent,
  input  logic [9:0]  fraction,   // the ten bits below the leading one
  output logic [15:0] log_value
);

  // log2(1 + f) - f at the centre of each 1/32 of the mantissa
  logic [6:0] correction;

  always_comb begin
    case (fraction[9:5])
      5'd0:  correction = 7'd7;
      5'd1:  correction = 7'd20;
      5'd2:  correction = 7'd31;
      5'd3:  correction = 7'd41;
      5'd4:  correction = 7'd50;
      5'd5:  correction = 7'd58;
      5'd6:  correction = 7'd65;
      5'd7:  correction = 7'd71;
      5'd8:  correction = 7'd76;
      5'd9:  correction = 7'd80;
      5'd10: correction = 7'd83;
      5'd11: correction = 7'd86;
      5'd12: correction = 7'd87;
      5'd13: correction = 7'd88;
      5'd14: correction = 7'd88;
      5'd15: correction = 7'd88;
      5'd16: correction = 7'd86;
      5'd17: correction = 7'd84;
      5'd18: correction = 7'd82;
      5'd19: correction = 7'd79;
      5'd20: correction = 7'd75;
      5'd21: correction = 7'd71;
      5'd22: correction = 7'd67;
      5'd23: correction = 7'd61;
      5'd24: correction = 7'd56;
      5'd25: correction = 7'd50;
      5'd26: correction = 7'd43;
      5'd27: correction = 7'd36;
      5'd28: correction = 7'd29;
      5'd29: correction = 7'd21;
      5'd30: correction = 7'd13;
      5'd31: correction = 7'd4;
    endcase
  end

  assign log_value = {exponent, fraction} + 16'(correction);

endmodule
