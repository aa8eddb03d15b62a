// SPI host of the small testbenches

// Frame commands and the ID register
localparam logic [7:0]  SPI_WRITE = 8'h02;
localparam logic [7:0]  SPI_READ = 8'h03;
localparam logic [15:0] ADDR_ID = 16'h0000;
localparam logic [31:0] ID_VALUE = 32'h5052_5743;

// Send one mode-0 frame of the given length, most significant bit first, and return what spi_miso
// carried; the including module gives SPI_HALF_NS and drives spi_cs_n, spi_sclk and spi_mosi
task automatic spi_frame(input int bits, input logic [63:0] mosi_word, output logic [63:0] miso_word);
  miso_word = '0;
  spi_cs_n = 1'b0;
  for (int i = 0; i < bits; i++) begin
    spi_mosi = mosi_word[63 - i];
    #(SPI_HALF_NS);
    miso_word[63 - i] = spi_miso;
    spi_sclk = 1'b1;
    #(SPI_HALF_NS);
    spi_sclk = 1'b0;
  end
  spi_mosi = 1'b0;
  #(SPI_HALF_NS);
  spi_cs_n = 1'b1;
endtask
