// ----------------------------------------------------------------------------
// fst_lane_update.sv : byte and packet counter update of a lane
// ----------------------------------------------------------------------------
module fst_lane_update
  import fst_pkg::*;
(
  input  logic [DATA_W-1:0]   data,
  input  logic [LENGTH_W-1:0] length,
  output logic [DATA_W-1:0]   result
);

  localparam int BYTES_W   = 64;
  localparam int PACKETS_W = DATA_W - BYTES_W;
  localparam int HIGH_W    = BYTES_W - LENGTH_W;

  logic [LENGTH_W:0]    low_sum;
  logic [HIGH_W-1:0]    high_next;
  logic [BYTES_W-1:0]   bytes;
  logic [PACKETS_W-1:0] packets;

  // Byte count as carry select: the upper bits are incremented beside the
  // low add, which shortens the update loop.
  assign low_sum   = {1'b0, data[LENGTH_W-1:0]} + {1'b0, length};
  assign high_next = data[BYTES_W-1:LENGTH_W] + HIGH_W'(1);
  assign bytes     = {low_sum[LENGTH_W] ? high_next : data[BYTES_W-1:LENGTH_W], low_sum[LENGTH_W-1:0]};

  // Packet count
  assign packets = data[DATA_W-1:BYTES_W] + PACKETS_W'(1);

  // No hold for a poisoned word: the table writes the poison word in its
  // place and forwards only the poison flag, so these counts are never used.
  assign result = {packets, bytes};

endmodule
