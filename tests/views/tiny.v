// A small block for the timing model checks: a clock buffer, two registers and an output
// inverter, so that the model has clock tree latency, setup, hold and clock-to-output arcs.
module tiny (input clk, input d, output q);
  wire clk_buffered, stage, stage_n, q_n;
  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_buffered));
  DFFHQNx1_ASAP7_75t_R first (.CLK(clk_buffered), .D(d), .QN(stage_n));
  INVx1_ASAP7_75t_R between (.A(stage_n), .Y(stage));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk_buffered), .D(stage), .QN(q_n));
  INVx2_ASAP7_75t_R out (.A(q_n), .Y(q));
endmodule
