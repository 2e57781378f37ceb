// Market-PAG testbench helpers

package market_pag_tb_pkg;

  localparam real PI = 3.14159265358979;

  // 100 ms sweep in 2-microsecond units, and round(2^30 / 50000)
  localparam int SWEEP_UNITS = 50000;
  localparam int SWEEP_RECIPROCAL = 21475;

  typedef struct {
    real q[4];
    real t[3];
  } pose_t;

  // Round to the nearest integer and clamp to signed 16 bits
  function automatic int clamp16(real value);
    real rounded;
    if (value > 32767.0)
      return 32767;
    if (value < -32768.0)
      return -32768;
    rounded = (value >= 0.0) ? value + 0.5 : value - 0.5;
    return $rtoi(rounded);
  endfunction

  // Build a quaternion from roll, pitch and yaw
  function automatic void euler_quaternion(real roll, real pitch, real yaw, output real q[4]);
    real cr;
    real sr;
    real cp;
    real sp;
    real cy;
    real sy;
    cr = $cos(roll / 2.0);
    sr = $sin(roll / 2.0);
    cp = $cos(pitch / 2.0);
    sp = $sin(pitch / 2.0);
    cy = $cos(yaw / 2.0);
    sy = $sin(yaw / 2.0);
    q[0] = cr * cp * cy + sr * sp * sy;
    q[1] = sr * cp * cy - cr * sp * sy;
    q[2] = cr * sp * cy + sr * cp * sy;
    q[3] = cr * cp * sy - sr * sp * cy;
  endfunction

  // Give the sensor pose in the current frame at time tau, in sweeps before now
  function automatic pose_t vehicle_pose(real tau, real speed, real yaw_rate);
    pose_t pose;
    real yaw;
    yaw = yaw_rate * tau;
    euler_quaternion(0.009 * $cos(1.1 * tau), 0.012 * $sin(0.8 * tau), yaw, pose.q);
    pose.t[0] = speed * tau + 120.0 * $cos(yaw);
    pose.t[1] = 0.5 * speed * yaw_rate * tau * tau + 120.0 * $sin(yaw);
    pose.t[2] = 185.0 + 3.0 * $sin(2.0 * tau);
    return pose;
  endfunction

  // Build the rotation matrix of a quaternion, row by row
  function automatic void rotation_matrix(real q[4], output real r[9]);
    real w;
    real x;
    real y;
    real z;
    w = q[0];
    x = q[1];
    y = q[2];
    z = q[3];
    r[0] = 1.0 - 2.0 * (y * y + z * z);
    r[1] = 2.0 * (x * y - w * z);
    r[2] = 2.0 * (x * z + w * y);
    r[3] = 2.0 * (x * y + w * z);
    r[4] = 1.0 - 2.0 * (x * x + z * z);
    r[5] = 2.0 * (y * z - w * x);
    r[6] = 2.0 * (x * z - w * y);
    r[7] = 2.0 * (y * z + w * x);
    r[8] = 1.0 - 2.0 * (x * x + y * y);
  endfunction

  // Interpolate and normalize as the block does, in floating point
  function automatic void column_pose(pose_t start_pose, pose_t end_pose, real alpha,
                                      output real r[9], output real t[3]);
    real q[4];
    real norm;
    for (int k = 0; k < 4; k++)
      q[k] = start_pose.q[k] + alpha * (end_pose.q[k] - start_pose.q[k]);
    norm = q[0] * q[0] + q[1] * q[1] + q[2] * q[2] + q[3] * q[3];
    for (int k = 0; k < 4; k++)
      q[k] = q[k] * (3.0 - norm) / 2.0;
    rotation_matrix(q, r);
    for (int a = 0; a < 3; a++)
      t[a] = start_pose.t[a] + alpha * (end_pose.t[a] - start_pose.t[a]);
  endfunction

  // Find the sensor point that the column pose moves onto a world point
  function automatic void sensor_point(real r[9], real t[3], real world[3], output int point[3]);
    real v[3];
    for (int a = 0; a < 3; a++)
      v[a] = world[a] - t[a];
    for (int i = 0; i < 3; i++)
      point[i] = clamp16(r[i] * v[0] + r[3 + i] * v[1] + r[6 + i] * v[2]);
  endfunction

  // Decode a voxel beat for messages
  function automatic string voxel_text(logic [127:0] beat);
    return $sformatf("key (%0d %0d %0d) point (%0d %0d %0d) intensity %0d age %0d mask %04h count %0d top %0d",
                     $signed(beat[13:0]), $signed(beat[27:14]), $signed(beat[41:28]),
                     $signed(beat[57:42]), $signed(beat[73:58]), $signed(beat[89:74]),
                     beat[97:90], beat[101:98], beat[117:102], beat[125:118], beat[127:126]);
  endfunction

endpackage
