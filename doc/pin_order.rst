Pin order of wiq_top
====================

The signal ports of ``wiq_top`` sit on the die edges as the interface asks:
dispatch and credits on the north edge above their column, issue on the
south edge below it, the wakeup buses in the middle of the south edge, the
register port, clocks, resets and isolation on the west edge, and scan on
the east edge. Each bus keeps its bits together in ascending order. Within
an edge span the pin placer orders the buses for short wires, so the order
below is the one the layout has, not a rule.

This page is written from the layout by ``flow/top/pin_order.py`` (make
target ``top-pin-order``). You should write it again whenever the pins
move, and hand the new tables to the package and to the blocks around the
scheduler.

Each row is a run of adjacent pins of one bus. Positions are pin centres in
microns from the die's lower left corner, along the edge. The die is
322.164 x 169.020 um. Vertical pins are on M7, horizontal
pins on M4.

North edge
----------

370 pins, listed west to east.

========= ======= =========================== ==== =====
From (um) To (um) Ports                       Pins Layer
========= ======= =========================== ==== =====
22.288    23.440  ``disp_dst_tag[40:49]``     10   M7
24.208    25.360  ``disp_dst_tag[0:9]``       10   M7
26.128    27.152  ``disp_payload_idx[0:8]``   9    M7
27.280    28.304  ``disp_payload_idx[36:44]`` 9    M7
28.432    28.688  ``disp_op_class[0:2]``      3    M7
29.840    30.096  ``disp_op_class[12:14]``    3    M7
52.752    52.752  ``cred_return[0]``          1    M7
57.232    57.232  ``cred_return[4]``          1    M7
65.424    66.576  ``disp_src1_tag[40:49]``    10   M7
68.240    69.392  ``disp_src0_tag[40:49]``    10   M7
69.520    70.672  ``disp_src1_tag[0:9]``      10   M7
70.800    71.952  ``disp_src0_tag[0:9]``      10   M7
73.232    73.232  ``disp_valid[4]``           1    M7
73.360    73.360  ``disp_valid[0]``           1    M7
73.488    73.488  ``disp_src1_ready[4]``      1    M7
73.616    73.616  ``disp_src1_ready[0]``      1    M7
73.744    73.744  ``disp_src0_ready[4]``      1    M7
73.872    73.872  ``disp_src0_ready[0]``      1    M7
84.112    84.112  ``cred_return[1]``          1    M7
84.240    84.240  ``cred_return[5]``          1    M7
84.368    84.368  ``disp_valid[5]``           1    M7
86.800    86.800  ``disp_valid[1]``           1    M7
105.744   106.896 ``disp_dst_tag[50:59]``     10   M7
107.024   108.176 ``disp_dst_tag[10:19]``     10   M7
108.304   109.328 ``disp_payload_idx[9:17]``  9    M7
109.456   109.712 ``disp_op_class[3:5]``      3    M7
110.608   111.632 ``disp_payload_idx[45:53]`` 9    M7
111.760   112.016 ``disp_op_class[15:17]``    3    M7
149.264   150.416 ``disp_src0_tag[50:59]``    10   M7
150.544   151.696 ``disp_src0_tag[10:19]``    10   M7
151.824   152.976 ``disp_src1_tag[10:19]``    10   M7
154.384   154.384 ``disp_src1_ready[1]``      1    M7
154.512   154.512 ``disp_src1_ready[5]``      1    M7
154.640   154.640 ``disp_src0_ready[5]``      1    M7
154.768   154.768 ``disp_src0_ready[1]``      1    M7
154.896   156.048 ``disp_src1_tag[50:59]``    10   M7
159.248   159.248 ``cred_hold``               1    M7
159.376   159.376 ``cred_vec_hold``           1    M7
166.160   166.160 ``cred_return[2]``          1    M7
166.288   166.288 ``cred_return[6]``          1    M7
166.416   166.416 ``disp_valid[2]``           1    M7
166.544   166.544 ``disp_valid[6]``           1    M7
174.608   174.608 ``disp_src0_ready[6]``      1    M7
175.376   176.528 ``disp_src0_tag[60:69]``    10   M7
177.808   177.808 ``disp_src1_ready[2]``      1    M7
178.064   179.216 ``disp_src1_tag[20:29]``    10   M7
181.776   182.928 ``disp_src1_tag[60:69]``    10   M7
183.056   183.056 ``disp_src1_ready[6]``      1    M7
183.568   183.568 ``disp_src0_ready[2]``      1    M7
183.696   184.848 ``disp_src0_tag[20:29]``    10   M7
191.632   192.784 ``disp_dst_tag[60:69]``     10   M7
197.392   198.416 ``disp_payload_idx[54:62]`` 9    M7
198.544   199.696 ``disp_dst_tag[20:29]``     10   M7
199.824   200.848 ``disp_payload_idx[18:26]`` 9    M7
200.976   201.232 ``disp_op_class[6:8]``      3    M7
201.360   201.616 ``disp_op_class[18:20]``    3    M7
248.208   249.360 ``disp_src0_tag[30:39]``    10   M7
249.488   249.488 ``cred_return[3]``          1    M7
249.616   249.616 ``cred_return[7]``          1    M7
249.744   249.744 ``disp_src0_ready[3]``      1    M7
249.872   249.872 ``disp_src0_ready[7]``      1    M7
250.000   250.000 ``disp_src1_ready[3]``      1    M7
250.128   250.128 ``disp_src1_ready[7]``      1    M7
251.024   252.176 ``disp_src0_tag[70:79]``    10   M7
252.304   253.456 ``disp_src1_tag[30:39]``    10   M7
253.584   254.736 ``disp_src1_tag[70:79]``    10   M7
254.864   254.864 ``disp_valid[3]``           1    M7
254.992   254.992 ``disp_valid[7]``           1    M7
269.328   270.480 ``disp_dst_tag[70:79]``     10   M7
270.608   271.760 ``disp_dst_tag[30:39]``     10   M7
272.656   273.680 ``disp_payload_idx[27:35]`` 9    M7
273.808   274.064 ``disp_op_class[9:11]``     3    M7
274.192   275.216 ``disp_payload_idx[63:71]`` 9    M7
275.344   275.600 ``disp_op_class[21:23]``    3    M7
========= ======= =========================== ==== =====

South edge
----------

316 pins, listed west to east.

========= ======= ========================== ==== =====
From (um) To (um) Ports                      Pins Layer
========= ======= ========================== ==== =====
47.632    47.632  ``iss_valid[0]``           1    M7
48.400    48.400  ``iss_valid[4]``           1    M7
54.672    55.824  ``iss_dst_tag[0:9]``       10   M7
56.592    57.744  ``iss_dst_tag[40:49]``     10   M7
64.400    65.424  ``iss_payload_idx[0:8]``   9    M7
65.552    66.576  ``iss_payload_idx[36:44]`` 9    M7
67.472    67.728  ``iss_op_class[0:2]``      3    M7
67.856    68.112  ``iss_op_class[12:14]``    3    M7
129.808   129.808 ``iss_valid[1]``           1    M7
129.936   129.936 ``iss_valid[5]``           1    M7
135.568   136.720 ``iss_dst_tag[10:19]``     10   M7
137.616   138.768 ``iss_dst_tag[50:59]``     10   M7
141.200   142.224 ``iss_payload_idx[9:17]``  9    M7
143.248   144.272 ``iss_payload_idx[45:53]`` 9    M7
144.400   144.656 ``iss_op_class[15:17]``    3    M7
144.784   145.040 ``iss_op_class[3:5]``      3    M7
155.408   155.792 ``wk_valid[0:1]``          2    M7
155.920   157.072 ``wk_tag[60:69]``          10   M7
157.200   158.352 ``wk_tag[50:59]``          10   M7
159.248   159.888 ``wk_valid[2:5]``          4    M7
160.016   161.168 ``wk_tag[40:49]``          10   M7
161.296   162.448 ``wk_tag[30:39]``          10   M7
162.576   163.728 ``wk_tag[10:19]``          10   M7
164.624   165.392 ``wk_valid[6:10]``         5    M7
165.520   166.672 ``wk_tag[0:9]``            10   M7
166.800   167.952 ``wk_tag[20:29]``          10   M7
168.080   169.232 ``wk_tag[70:79]``          10   M7
170.000   172.432 ``wk_tag[90:109]``         20   M7
172.560   173.712 ``wk_tag[80:89]``          10   M7
173.840   173.840 ``wk_valid[11]``           1    M7
175.376   176.528 ``wk_tag[110:119]``        10   M7
211.856   211.856 ``iss_valid[2]``           1    M7
212.112   212.112 ``iss_valid[6]``           1    M7
218.640   219.792 ``iss_dst_tag[20:29]``     10   M7
219.920   221.072 ``iss_dst_tag[60:69]``     10   M7
227.600   228.624 ``iss_payload_idx[18:26]`` 9    M7
230.032   231.056 ``iss_payload_idx[54:62]`` 9    M7
231.440   231.696 ``iss_op_class[6:8]``      3    M7
231.824   232.080 ``iss_op_class[18:20]``    3    M7
294.160   294.160 ``iss_valid[3]``           1    M7
294.288   294.288 ``iss_valid[7]``           1    M7
300.176   301.328 ``iss_dst_tag[30:39]``     10   M7
301.456   302.608 ``iss_dst_tag[70:79]``     10   M7
310.800   311.824 ``iss_payload_idx[27:35]`` 9    M7
311.952   312.976 ``iss_payload_idx[63:71]`` 9    M7
313.488   313.744 ``iss_op_class[9:11]``     3    M7
313.872   314.128 ``iss_op_class[21:23]``    3    M7
========= ======= ========================== ==== =====

West edge
---------

80 pins, listed south to north.

========= ======= =================== ==== =====
From (um) To (um) Ports               Pins Layer
========= ======= =================== ==== =====
84.924    84.924  ``clk``             1    M4
85.500    85.500  ``reg_rst_n``       1    M4
85.596    85.596  ``reg_ack``         1    M4
85.692    85.692  ``reg_req``         1    M4
85.788    85.788  ``reg_clk``         1    M4
85.884    88.860  ``reg_rdata[0:31]`` 32   M4
88.956    89.628  ``reg_addr[0:7]``   8    M4
89.724    92.700  ``reg_wdata[0:31]`` 32   M4
92.796    92.796  ``reg_write``       1    M4
92.892    92.892  ``rst_n``           1    M4
95.004    95.004  ``pwr_vec_iso``     1    M4
========= ======= =================== ==== =====

East edge
---------

24 pins, listed south to north.

========= ======= ================== ==== =====
From (um) To (um) Ports              Pins Layer
========= ======= ================== ==== =====
84.636    84.636  ``scan_en``        1    M4
84.732    85.692  ``scan_out[0:10]`` 11   M4
85.788    86.748  ``scan_in[0:10]``  11   M4
91.740    91.740  ``scan_mode``      1    M4
========= ======= ================== ==== =====
