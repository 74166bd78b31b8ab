# Cost store with one slow bank
# Send the reads of bank 9 through one more register stage before the stations
/^  \/\/ Merge reads and writes/i\
  logic       slow_valid;\
  logic [7:0] slow_address;\
  logic       late_rd_valid;\
  logic [3:0] late_rd_bank;\
  logic [7:0] late_rd_address;\
\
  always_ff @(posedge clk) begin\
    slow_valid   <= rst_n && rev_rd_valid && rev_rd_bank == 4'd9;\
    slow_address <= rev_rd_address;\
  end\
\
  assign late_rd_valid   = (rev_rd_valid && rev_rd_bank != 4'd9) || slow_valid;\
  assign late_rd_bank    = slow_valid ? 4'd9 : rev_rd_bank;\
  assign late_rd_address = slow_valid ? slow_address : rev_rd_address;\


# Take the merged requests from the late copies
/^  assign request_/s/rev_rd_/late_rd_/g
/\.request_write /s/rev_rd_valid/late_rd_valid/
