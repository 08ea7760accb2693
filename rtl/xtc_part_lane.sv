// Complex coefficient times sample with three multipliers; the sample's
// sum x_I + x_Q comes in registered
module xtc_part_lane (
  input  logic signed [8:0]  coef_i,
  input  logic signed [8:0]  coef_q,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic signed [12:0] sample_sum,
  output logic signed [21:0] k1,
  output logic signed [20:0] k2,
  output logic signed [21:0] k3
);

  logic signed [9:0]  coef_difference;
  logic signed [9:0]  coef_sum;

  assign coef_difference = 10'(coef_q) - 10'(coef_i);
  assign coef_sum = 10'(coef_i) + 10'(coef_q);

  assign k1 = 22'(coef_i) * 22'(sample_sum);
  assign k2 = 21'(sample_i) * 21'(coef_difference);
  assign k3 = 22'(sample_q) * 22'(coef_sum);

endmodule
