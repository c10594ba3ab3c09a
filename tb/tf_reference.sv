// ====================================================================
// tf_reference.sv
// Filter arithmetic, voxel memory and volume geometry
// ====================================================================

package tf_reference;

  // ------------------------------------------------------------------
  // Volume
  // ------------------------------------------------------------------

  typedef struct packed {
    bit [31:0] base;
    bit [11:0] last_x;
    bit [11:0] last_y;
    bit [11:0] last_z;
  } volume_t;

  typedef struct packed {
    bit [19:0] x;
    bit [19:0] y;
    bit [19:0] z;
  } coordinates_t;

  function automatic volume_t reset_volume();
    volume_t volume;
    volume = '0;
    return volume;
  endfunction

  function automatic volume_t make_volume(bit [31:0] base, int size_x, int size_y, int size_z);
    volume_t volume;
    volume.base   = {base[31:10], 10'd0};
    volume.last_x = 12'(size_x - 1);
    volume.last_y = 12'(size_y - 1);
    volume.last_z = 12'(size_z - 1);
    return volume;
  endfunction

  function automatic coordinates_t config_fields(volume_t volume);
    coordinates_t fields;
    fields.x = {volume.base[17:10], volume.last_x};
    fields.y = {volume.base[25:18], volume.last_y};
    fields.z = {2'b00, volume.base[31:26], volume.last_z};
    return fields;
  endfunction

  function automatic volume_t config_volume(bit [19:0] x, bit [19:0] y, bit [19:0] z);
    volume_t volume;
    volume.base   = {z[17:12], y[19:12], x[19:12], 10'd0};
    volume.last_x = x[11:0];
    volume.last_y = y[11:0];
    volume.last_z = z[11:0];
    return volume;
  endfunction

  function automatic int brick_count(bit [11:0] last);
    return int'(last >> 3) + 1;
  endfunction

  function automatic int volume_bricks(volume_t volume);
    return brick_count(volume.last_x) * brick_count(volume.last_y) * brick_count(volume.last_z);
  endfunction

  function automatic bit [31:0] brick_address(volume_t volume, int bx, int by, int bz);
    longint unsigned index;
    index = (longint'(bz) * brick_count(volume.last_y) + by) * brick_count(volume.last_x) + bx;
    return volume.base + 32'(index << 10);
  endfunction

  // ------------------------------------------------------------------
  // Voxel memory
  // ------------------------------------------------------------------

  // Test volumes loaded into the L1 memory, the latest on top. Their
  // bricks hold the reference model's voxel function of the global voxel
  // coordinates, edge voxels outside the volume included.
  volume_t image [$];

  function automatic void load_image(volume_t volume);
    image.push_back(volume);
  endfunction

  function automatic bit [15:0] test_voxel(int x, int y, int z);
    bit [31:0] h;
    h = (32'(x) * 32'd73856093) ^ (32'(y) * 32'd19349663) ^ (32'(z) * 32'd83492791);
    h = h ^ (h >> 13);
    h = h * 32'h5BD1E995;
    h = h ^ (h >> 15);
    return h[15:0];
  endfunction

  // Elsewhere the halfword at byte address 2w holds this hash of w.
  function automatic bit [15:0] memory_halfword(bit [31:0] word);
    bit [31:0] h;
    h = word * 32'h9E3779B1;
    h = h ^ (h >> 16);
    h = h * 32'h85EBCA6B;
    h = h ^ (h >> 13);
    h = h * 32'hC2B2AE35;
    h = h ^ (h >> 16);
    return h[15:0];
  endfunction

  function automatic bit [15:0] memory_voxel(bit [31:0] brick, int lx, int ly, int lz);
    bit [31:0] offset;
    longint    index;
    int        count_x;
    int        count_y;
    int        beat;
    for (int n = image.size() - 1; n >= 0; n--) begin
      offset  = brick - image[n].base;
      index   = longint'(offset >> 10);
      count_x = brick_count(image[n].last_x);
      count_y = brick_count(image[n].last_y);
      if (offset[9:0] == 0 && index < longint'(volume_bricks(image[n])))
        return test_voxel(8 * int'(index % count_x) + lx,
                          8 * int'((index / count_x) % count_y) + ly,
                          8 * int'(index / (count_x * count_y)) + lz);
    end
    beat = lz * 4 + (ly >> 2) * 2 + (lx >> 2);
    return memory_halfword((brick >> 1) + 32'(16 * beat + 4 * (ly & 3) + (lx & 3)));
  endfunction

  function automatic bit [255:0] fill_beat(bit [31:0] brick, int beat);
    bit [255:0] data;
    for (int lane = 0; lane < 16; lane++)
      data[16 * lane +: 16] = memory_voxel(brick, 4 * (beat % 2) + lane % 4, 4 * ((beat / 2) % 2) + lane / 4, beat / 4);
    return data;
  endfunction

  function automatic bit [15:0] voxel(volume_t volume, int x, int y, int z);
    return memory_voxel(brick_address(volume, x >> 3, y >> 3, z >> 3), x & 7, y & 7, z & 7);
  endfunction

  // ------------------------------------------------------------------
  // Footprint
  // ------------------------------------------------------------------

  function automatic int clamp(int n, bit [11:0] last);
    if (n < 0)
      return 0;
    if (n > int'(last))
      return int'(last);
    return n;
  endfunction

  // Voxels of pair p, index c (0 inner, 1 outer), as pair_voxel[2 * p + c]
  function automatic void axis_pairs(bit [19:0] u, bit [11:0] last, output int pair_voxel [4]);
    int i;
    i = int'(u[19:8]);
    pair_voxel[0] = clamp(i, last);
    pair_voxel[1] = clamp(i - 1, last);
    pair_voxel[2] = clamp(i + 1, last);
    pair_voxel[3] = clamp(i + 2, last);
  endfunction

  // An aligned axis reads one word group per bank: the footprint is 4a .. 4a+3 of one brick.
  function automatic bit axis_aligned(bit [19:0] u, bit [11:0] last);
    int i;
    i = int'(u[19:8]);
    return (i & 3) == 1 && i + 2 <= int'(last);
  endfunction

  function automatic bit sample_aligned(volume_t volume, coordinates_t at);
    return axis_aligned(at.x, volume.last_x) && axis_aligned(at.y, volume.last_y) && axis_aligned(at.z, volume.last_z);
  endfunction

  // Addresses of the bricks that a sample reads, in the order k = xs + 2 ys + 4 zs.
  function automatic int sample_bricks(volume_t volume, coordinates_t at, output bit [31:0] brick [8]);
    int x [4];
    int y [4];
    int z [4];
    int spans [3];
    int count;
    axis_pairs(at.x, volume.last_x, x);
    axis_pairs(at.y, volume.last_y, y);
    axis_pairs(at.z, volume.last_z, z);
    spans[0] = (x[3] >> 3) - (x[1] >> 3);
    spans[1] = (y[3] >> 3) - (y[1] >> 3);
    spans[2] = (z[3] >> 3) - (z[1] >> 3);
    count = 0;
    for (int zs = 0; zs <= spans[2]; zs++)
      for (int ys = 0; ys <= spans[1]; ys++)
        for (int xs = 0; xs <= spans[0]; xs++) begin
          brick[count] = brick_address(volume, (x[1] >> 3) + xs, (y[1] >> 3) + ys, (z[1] >> 3) + zs);
          count++;
        end
    for (int k = count; k < 8; k++)
      brick[k] = '0;
    return count;
  endfunction

  // ------------------------------------------------------------------
  // Weights and offsets
  // ------------------------------------------------------------------

  function automatic void axis_weights(bit [7:0] fraction, output int g1, output int h0, output int h1);
    longint f;
    longint a;
    longint w0;
    longint w3;
    longint s;
    longint d;
    f  = longint'(fraction);
    a  = 256 - f;
    w0 = a * a * a;
    w3 = f * f * f;
    s  = -2 * w3 + 768 * f * f + 196608 * f + 16777216;
    d  = 100663296 - s;
    g1 = int'((s * 43691 + (longint'(1) << 29)) >>> 30);
    h0 = int'((512 * w0 + d) / (2 * d));
    h1 = int'((512 * w3 + s) / (2 * s));
  endfunction

  // ------------------------------------------------------------------
  // Lerps, weighted sums and the tree
  // ------------------------------------------------------------------

  function automatic int lerp(int a, int b, int t);
    return int'((longint'(a) * (256 - t) + longint'(b) * t + 128) >>> 8);
  endfunction

  function automatic int wsum(int a, int b, int g);
    return int'((longint'(a) * (4096 - g) + longint'(b) * g + 2048) >>> 12);
  endfunction

  function automatic bit [15:0] filter(volume_t volume, coordinates_t at);
    int x [4];
    int y [4];
    int z [4];
    int g1 [3];
    int h0 [3];
    int h1 [3];
    int lookup [2][2][2];
    int tx, ty, tz;
    int corner [2][2][2];
    int p [2][2];
    int q [2];
    int x_sum [2][2];
    int y_sum [2];
    int r;
    int rounded;

    axis_pairs(at.x, volume.last_x, x);
    axis_pairs(at.y, volume.last_y, y);
    axis_pairs(at.z, volume.last_z, z);
    axis_weights(at.x[7:0], g1[0], h0[0], h1[0]);
    axis_weights(at.y[7:0], g1[1], h0[1], h1[1]);
    axis_weights(at.z[7:0], g1[2], h0[2], h1[2]);

    // Trilinear lookups
    for (int az = 0; az < 2; az++)
      for (int ay = 0; ay < 2; ay++)
        for (int ax = 0; ax < 2; ax++) begin
          tx = ax ? h1[0] : h0[0];
          ty = ay ? h1[1] : h0[1];
          tz = az ? h1[2] : h0[2];
          for (int cz = 0; cz < 2; cz++)
            for (int cy = 0; cy < 2; cy++)
              for (int cx = 0; cx < 2; cx++)
                corner[cx][cy][cz] = int'(voxel(volume, x[2 * ax + cx], y[2 * ay + cy], z[2 * az + cz])) << 2;
          for (int cz = 0; cz < 2; cz++)
            for (int cy = 0; cy < 2; cy++)
              p[cy][cz] = lerp(corner[0][cy][cz], corner[1][cy][cz], tx);
          for (int cz = 0; cz < 2; cz++)
            q[cz] = lerp(p[0][cz], p[1][cz], ty);
          lookup[ax][ay][az] = lerp(q[0], q[1], tz);
        end

    // Tree in x, y, z
    for (int az = 0; az < 2; az++)
      for (int ay = 0; ay < 2; ay++)
        x_sum[ay][az] = wsum(lookup[0][ay][az], lookup[1][ay][az], g1[0]);
    for (int az = 0; az < 2; az++)
      y_sum[az] = wsum(x_sum[0][az], x_sum[1][az], g1[1]);
    r = wsum(y_sum[0], y_sum[1], g1[2]);

    rounded = (r + 2) >> 2;
    if (rounded > 65535)
      rounded = 65535;
    return 16'(rounded);
  endfunction

endpackage
