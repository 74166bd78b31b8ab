// Cost store station
module cost_station #(
  parameter int BANKS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        request_valid,
  input  logic                        request_write,
  input  logic [1:0]                  request_bank,
  input  logic [7:0]                  request_address,
  input  logic [255:0]                request_data,

  output logic [BANKS-1:0]            bank_enable,
  output logic                        bank_write,
  output logic [7:0]                  bank_address,
  output logic [255:0]                bank_write_data,
  input  logic [BANKS-1:0][255:0]     bank_read_data,

  output logic                        read_valid,
  output logic [255:0]                read_data
);

  logic             request_clk;
  logic             read_clk;
  logic [BANKS-1:0] read_select;
  logic [255:0]     read_merged;

  // Bank enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_enable[bank] <= request_valid && request_bank == bank[1:0];
      end
    end
  end

  // Request registers, loaded only with a request
  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    bank_write      <= request_write;
    bank_address    <= request_address;
    bank_write_data <= request_data;
  end

  // Track the bank being read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= '0;
      read_valid  <= 1'b0;
    end else begin
      read_select <= bank_enable & {BANKS{!bank_write}};
      read_valid  <= |read_select;
    end
  end

  // Select the read bank
  always_comb begin
    read_merged = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      read_merged = read_merged | (bank_read_data[bank] & {256{read_select[bank]}});
    end
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (|read_select || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_merged;
  end

endmodule
