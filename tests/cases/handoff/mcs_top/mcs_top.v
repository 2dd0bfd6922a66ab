module mcs_top;
endmodule
