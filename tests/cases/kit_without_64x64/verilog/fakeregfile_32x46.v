module fakeregfile_32x46 (input clk);
endmodule
