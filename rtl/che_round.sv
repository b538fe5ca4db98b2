// Rounder and saturator of one tree output component
//
// The half-up rounding constant travels in the operation's addend, so rounding here is the
// arithmetic shift alone. The result saturates to 16 or 24 bits and is sign-extended to 24.
// The fixed rounder takes the shifts 0, 9, 15 and 21 and checks each for overflow beside the
// shift, which keeps it short. The tree gives shift 21 only to 16-bit results and shift 9 only to
// 24-bit ones, so those two check one width. The variable rounder serves the gain-scaled results
// (g and the covariance mean), whose shift follows the reciprocal's exponent and which saturate
// to 24 bits.
module che_round
  import che_core_pkg::*;
#(
  parameter bit VARIABLE = 1'b0
)
(
  input  logic signed [SUM_W-1:0] value,
  input  logic [4:0]              shift,
  input  logic                    wide,
  output logic [23:0]             result
);

  // a result fits when every bit from its sign bit up is equal
  function automatic logic fits(input logic signed [SUM_W-1:0] bits, input int low);
    logic same;
    same = 1'b1;
    for (int i = low; i < SUM_W; i++) begin
      if (bits[i] != bits[SUM_W-1]) begin
        same = 1'b0;
      end
    end
    return same;
  endfunction

  logic signed [SUM_W-1:0] shifted;
  logic                    overflow;

  if (VARIABLE) begin : g_variable
    always_comb begin
      shifted  = value >>> shift;
      overflow = !fits(shifted, 23);
    end
  end else begin : g_fixed
    always_comb begin
      case (shift)
        5'd21: begin
          shifted  = value >>> 21;
          overflow = !fits(value, 36);
        end
        5'd15: begin
          shifted  = value >>> 15;
          overflow = wide ? !fits(value, 38) : !fits(value, 30);
        end
        5'd9: begin
          shifted  = value >>> 9;
          overflow = !fits(value, 32);
        end
        default: begin
          shifted  = value;
          overflow = wide ? !fits(value, 23) : !fits(value, 15);
        end
      endcase
    end
  end

  always_comb begin
    if (!overflow) begin
      result = shifted[23:0];
    end else if (wide) begin
      result = shifted[SUM_W-1] ? 24'h800000 : 24'h7fffff;
    end else begin
      result = shifted[SUM_W-1] ? 24'hff8000 : 24'h007fff;
    end
  end

endmodule
