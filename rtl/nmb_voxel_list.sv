// Voxel list: the kept codes of a tile, four to a word, in two banks.
module nmb_voxel_list (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         write_enable,
  input  logic [8:0]   write_word,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [8:0]   read_word,
  output logic [127:0] read_data        // read register
);

  // BANKS
  logic [8:0]        word;
  logic              access;
  logic [127:0]      bank0_data;
  logic [127:0]      bank1_data;

  assign word = write_enable ? write_word : read_word;
  assign access = write_enable | read_enable;

  nmb_sram_256x128 u_bank0 (
    .clk          (clk),
    .test_enable  (test_enable),
    .chip_enable  (access & !word[8]),
    .write_enable (write_enable),
    .address      (word[7:0]),
    .write_data   (write_data),
    .read_data    (bank0_data)
  );

  nmb_sram_256x128 u_bank1 (
    .clk          (clk),
    .test_enable  (test_enable),
    .chip_enable  (access & word[8]),
    .write_enable (write_enable),
    .address      (word[7:0]),
    .write_data   (write_data),
    .read_data    (bank1_data)
  );

  // READ REGISTER
  logic read_pending;
  logic read_bank;

  always_ff @(posedge clk) begin
    read_pending <= read_enable;
    read_bank <= read_word[8];
  end

  always_ff @(posedge clk) begin
    if (read_pending)
      read_data <= read_bank ? bank1_data : bank0_data;
  end

endmodule
