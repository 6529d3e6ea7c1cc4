// Block hash and bucket index

module rce_hash_index
  import rce_pkg::*;
(
  input  logic [KEY_W-1:0]   key,
  output logic [INDEX_W-1:0] index
);

  logic [INDEX_W-1:0] x;
  logic [INDEX_W-1:0] y;
  logic [INDEX_W-1:0] z;
  logic [INDEX_W-1:0] x_product;
  logic [INDEX_W-1:0] y_product;
  logic [INDEX_W-1:0] z_product;
  logic [INDEX_W-1:0] hash;

  // Take the low coordinate bits. Bits 11 and up of a coordinate, and so its
  // sign extension, never reach the low 11 bits of a product.
  assign x = key[INDEX_W-1:0];
  assign y = key[COORD_W+INDEX_W-1:COORD_W];
  assign z = key[2*COORD_W+INDEX_W-1:2*COORD_W];

  // Multiply modulo 2048 by signed-digit forms of the constants
  // 73856093 mod 2048 = 1117 = 1024 + 128 - 32 - 4 + 1
  assign x_product = (x << 10) + (x << 7) - (x << 5) - (x << 2) + x;

  // 19349669 mod 2048 = 165 = 128 + 32 + 4 + 1
  assign y_product = (y << 7) + (y << 5) + (y << 2) + y;

  // 83492791 mod 2048 = 1975 = 2048 - 64 - 8 - 1
  assign z_product = 11'd0 - (z << 6) - (z << 3) - z;

  // Combine the products
  assign hash = x_product ^ y_product ^ z_product;
  assign index = hash;

endmodule
