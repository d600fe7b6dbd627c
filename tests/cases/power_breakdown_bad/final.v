module cyanite_sync (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  sg13g2_nand2_1 _001_ (.A(a), .B(b), .Y(n1));
  sg13g2_buf_1 mystery_0 (.A(n1), .X(y));
endmodule
