// ----------------------------------------------------------------------------
// async_fifo.sv : eight-entry FIFO between two clock domains
// ----------------------------------------------------------------------------
module async_fifo #(
  parameter int WIDTH = 128
) (
  input  logic             test_enable,

  input  logic             write_clk,
  input  logic             write_clear,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic [3:0]       write_used,

  input  logic             read_clk,
  input  logic             read_clear,
  input  logic             read_pop,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 8;

  logic [3:0]                  write_binary;
  logic [3:0]                  write_gray;
  logic [3:0]                  write_next;
  logic [3:0]                  read_binary;
  logic [3:0]                  read_gray;
  logic [3:0]                  read_next;
  logic [3:0]                  write_gray_synced;
  logic [3:0]                  read_gray_synced;
  logic [3:0]                  read_binary_synced;
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  // Write pointer
  assign write_next = write_binary + 4'd1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_valid) begin
      write_binary <= write_next;
      write_gray   <= write_next ^ (write_next >> 1);
    end
  end

  // Storage, one gated word per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_write;
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    assign entry_write = write_valid & (write_binary[2:0] == 3'(entry));

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (entry_write),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign entries[entry] = word;
  end

  // Read pointer
  assign read_next = read_binary + 4'd1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_pop) begin
      read_binary <= read_next;
      read_gray   <= read_next ^ (read_next >> 1);
    end
  end

  assign read_valid = read_gray != write_gray_synced;
  assign read_data  = entries[read_binary[2:0]];

  // Pointer synchronizers
  for (genvar index = 0; index < 4; index++) begin : g_sync
    sync_cell u_write_sync (
      .clk      (read_clk),
      .data_in  (write_gray[index]),
      .data_out (write_gray_synced[index])
    );

    sync_cell u_read_sync (
      .clk      (write_clk),
      .data_in  (read_gray[index]),
      .data_out (read_gray_synced[index])
    );
  end

  // Fill level seen by the writer. The read pointer is decoded into a
  // register to keep the decode off the paths that use the fill level, and
  // a late read pointer only hides free space.
  always_ff @(posedge write_clk) begin
    read_binary_synced <= read_gray_synced
                        ^ (read_gray_synced >> 1)
                        ^ (read_gray_synced >> 2)
                        ^ (read_gray_synced >> 3);
  end

  assign write_used = write_binary - read_binary_synced;

  // Checks
  always_ff @(posedge write_clk) begin
    if (write_valid && !write_clear) begin
      write_not_full : assert (write_used != 4'd8);
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_pop && !read_clear) begin
      pop_not_empty : assert (read_valid);
    end
  end

endmodule
