library(fakeregfile_32x46) {
  cell(fakeregfile_32x46) {
    pin(clk) {
      direction : input;
    }
  }
}
