// shared by bet_part and bet_top; the merged list follows the partition's tracker
localparam integer TRACKER_DEPTH = 64;
