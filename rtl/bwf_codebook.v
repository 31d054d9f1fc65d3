// Raw codebook store
module bwf_codebook (
  input  wire         clk,
  input  wire         reset,
  input  wire         test_enable,
  input  wire [3:0]   slot,

  // Staging buffer
  input  wire         stage_write,
  input  wire [3:0]   stage_index,
  input  wire [23:0]  write_data,
  output wire [23:0]  stage_read_data,

  // Row commands
  input  wire [7:0]   codebook_row,
  input  wire         row_commit,
  input  wire         row_fetch,
  output reg          command_done,

  // Fold engine reads
  input  wire         fold_read,
  input  wire [7:0]   fold_read_row,
  output reg  [383:0] fold_row_data
);

  reg         commit_pending;
  reg         fetch_pending;
  reg         memory_enable;
  reg         memory_write;
  reg [7:0]   memory_address;
  reg         memory_fold;
  reg         fold_load;
  reg         fetch_load;
  reg [23:0]  stage [0:15];

  wire [383:0] stage_row;
  wire [383:0] read_row;

  genvar n;
  generate
    for (n = 0; n < 16; n = n + 1) begin : stage_word
      assign stage_row[24 * n +: 24] = stage[n];
    end
  endgenerate

  // Macros, 64 row bits each
  bwf_sram_256x64 codebook0 (
    .clk(clk), .ce(memory_enable), .we(memory_write), .addr(memory_address),
    .wdata(stage_row[63:0]), .rdata(read_row[63:0])
  );
  bwf_sram_256x64 codebook1 (
    .clk(clk), .ce(memory_enable), .we(memory_write), .addr(memory_address),
    .wdata(stage_row[127:64]), .rdata(read_row[127:64])
  );
  bwf_sram_256x64 codebook2 (
    .clk(clk), .ce(memory_enable), .we(memory_write), .addr(memory_address),
    .wdata(stage_row[191:128]), .rdata(read_row[191:128])
  );
  bwf_sram_256x64 codebook3 (
    .clk(clk), .ce(memory_enable), .we(memory_write), .addr(memory_address),
    .wdata(stage_row[255:192]), .rdata(read_row[255:192])
  );
  bwf_sram_256x64 codebook4 (
    .clk(clk), .ce(memory_enable), .we(memory_write), .addr(memory_address),
    .wdata(stage_row[319:256]), .rdata(read_row[319:256])
  );
  bwf_sram_256x64 codebook5 (
    .clk(clk), .ce(memory_enable), .we(memory_write), .addr(memory_address),
    .wdata(stage_row[383:320]), .rdata(read_row[383:320])
  );

  // Schedule the port: fold reads in slot 0, commits and fetches in slot 8
  always @(posedge clk) begin
    if (reset) begin
      commit_pending <= 1'b0;
      fetch_pending <= 1'b0;
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_fold <= 1'b0;
      fold_load <= 1'b0;
      fetch_load <= 1'b0;
      command_done <= 1'b0;
    end else begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_fold <= 1'b0;
      if (row_commit) begin
        commit_pending <= 1'b1;
      end
      if (row_fetch) begin
        fetch_pending <= 1'b1;
      end
      if (slot == 4'd15 && fold_read) begin
        memory_enable <= 1'b1;
        memory_fold <= 1'b1;
      end else if (slot == 4'd7 && (commit_pending || fetch_pending)) begin
        memory_enable <= 1'b1;
        memory_write <= commit_pending;
        commit_pending <= 1'b0;
        fetch_pending <= 1'b0;
      end
      fold_load <= memory_enable & memory_fold;
      fetch_load <= memory_enable & ~memory_fold & ~memory_write;
      command_done <= (memory_enable & memory_write) | fetch_load;
    end
  end

  always @(posedge clk) begin
    if (slot == 4'd15 && fold_read) begin
      memory_address <= fold_read_row;
    end else if (slot == 4'd7) begin
      memory_address <= codebook_row;
    end
  end

  // Row read for the fold engine
  wire fold_clock;

  bwf_clock_gate fold_gate (
    .clk(clk),
    .enable(fold_load),
    .test_enable(test_enable),
    .gclk(fold_clock)
  );

  always @(posedge fold_clock) begin
    fold_row_data <= read_row;
  end

  // Staging buffer
  wire stage_clock;
  integer i;

  // The staging word that a register write reaches, decoded a cycle ahead of the write. The register
  // interface sets stage_index when it captures an access and holds it to the access's end, and
  // raises stage_write from the next cycle on, so the decode is settled before any write.
  reg [15:0] stage_target;

  always @(posedge clk) begin
    if (reset) begin
      stage_target <= 16'd0;
    end else begin
      stage_target <= 16'd1 << stage_index;
    end
  end

  bwf_clock_gate stage_gate (
    .clk(clk),
    .enable(stage_write | fetch_load | reset),
    .test_enable(test_enable),
    .gclk(stage_clock)
  );

  always @(posedge stage_clock) begin
    if (reset) begin
      for (i = 0; i < 16; i = i + 1) begin
        stage[i] <= 24'd0;
      end
    end else if (fetch_load) begin
      for (i = 0; i < 16; i = i + 1) begin
        stage[i] <= read_row[24 * i +: 24];
      end
    end else if (stage_write) begin
      for (i = 0; i < 16; i = i + 1) begin
        if (stage_target[i]) begin
          stage[i] <= write_data;
        end
      end
    end
  end

  assign stage_read_data = stage[stage_index];

endmodule
