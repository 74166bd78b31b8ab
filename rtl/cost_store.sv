// Cost store
module cost_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fwd_wr_valid,
  input  logic [3:0]   fwd_wr_bank,
  input  logic [7:0]   fwd_wr_address,
  input  logic [255:0] fwd_wr_data,

  input  logic         rev_rd_valid,
  input  logic [3:0]   rev_rd_bank,
  input  logic [7:0]   rev_rd_address,
  output logic [255:0] rev_rd_data,
  output logic         rev_rd_data_valid
);

  localparam int BANKS = 15;
  localparam int STATIONS = 4;

  logic       request_valid;
  logic [3:0] request_bank;
  logic [7:0] request_address;

  logic [3:0]   station_enable     [STATIONS];
  logic         station_write      [STATIONS];
  logic [7:0]   station_address    [STATIONS];
  logic [255:0] station_write_data [STATIONS];
  logic         station_read_valid [STATIONS];
  logic [255:0] station_read_data  [STATIONS];

  logic [BANKS-1:0][255:0] bank_read_data;

  // Merge reads and writes
  assign request_valid   = rev_rd_valid || fwd_wr_valid;
  assign request_bank    = rev_rd_valid ? rev_rd_bank : fwd_wr_bank;
  assign request_address = rev_rd_valid ? rev_rd_address : fwd_wr_address;

  // Read latency is 4 cycles for every bank: the reverse path launches the read from its own
  // register (edge 0), the station registers it (edge 1), the bank samples it (edge 2), the station
  // registers the bank's data (edge 3), and the reverse path captures rev_rd_data (edge 4).
  for (genvar group = 0; group < STATIONS; group++) begin : g_station
    localparam int FIRST = 4 * group;
    localparam int COUNT = group == STATIONS - 1 ? BANKS - FIRST : 4;

    logic [COUNT-1:0] enable;

    cost_station #(
      .BANKS (COUNT)
    ) u_station (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .request_valid   (request_valid && request_bank[3:2] == group[1:0]),
      .request_write   (!rev_rd_valid),
      .request_bank    (request_bank[1:0]),
      .request_address (request_address),
      .request_data    (fwd_wr_data),
      .bank_enable     (enable),
      .bank_write      (station_write[group]),
      .bank_address    (station_address[group]),
      .bank_write_data (station_write_data[group]),
      .bank_read_data  (bank_read_data[FIRST +: COUNT]),
      .read_valid      (station_read_valid[group]),
      .read_data       (station_read_data[group])
    );

    assign station_enable[group] = 4'(enable);
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sram_256x256 u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (station_enable[bank / 4][bank % 4]),
      .write      (station_write[bank / 4]),
      .address    (station_address[bank / 4]),
      .write_data (station_write_data[bank / 4]),
      .read_data  (bank_read_data[bank])
    );
  end

  // Merge the stations' read data
  always_comb begin
    rev_rd_data       = '0;
    rev_rd_data_valid = 1'b0;
    for (int group = 0; group < STATIONS; group++) begin
      rev_rd_data       = rev_rd_data | (station_read_data[group] & {256{station_read_valid[group]}});
      rev_rd_data_valid = rev_rd_data_valid | station_read_valid[group];
    end
  end

  // Reads and writes are scheduled apart
  // Before reset has acted the bank enables are unknown or arbitrary, so check only while at most one is set
  always_ff @(posedge clk) begin
    logic [15:0] enables;
    enables = {station_enable[3], station_enable[2], station_enable[1], station_enable[0]};
    if (rst_n && (enables & (enables - 16'd1)) == 16'd0) begin
      assert (!(fwd_wr_valid && rev_rd_valid))
        else $error("cost store read and write in the same cycle");
    end
  end

endmodule
