# Cost station with a flipped read bit
# Find the group from the instance path, since every station of four banks is the same module
/^);/a\
\
  logic  flip_read;\
  string station_path;\
  int    group_at;\
\
  initial begin\
    station_path = $sformatf("%m");\
    group_at = -1;\
    for (int i = 0; i < station_path.len(); i++)\
      if (station_path[i] == "[") group_at = i + 1;\
    flip_read = group_at > 0 && station_path.substr(group_at, station_path.len() - 1).atoi() == 2;\
    if (flip_read) $display("planted fault: read data bit 0 flipped in %s", station_path);\
  end

# Flip bit 0 of every word that the station of banks 8 to 11 registers
s/read_data <= read_merged;/read_data <= read_merged ^ 256'(flip_read);/
