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
322.002 x 169.020 um. Vertical pins are on M7, horizontal
pins on M4.

North edge
----------

370 pins, listed west to east.

========= ======= =========================== ==== =====
From (um) To (um) Ports                       Pins Layer
========= ======= =========================== ==== =====
22.544    23.696  ``disp_dst_tag[40:49]``     10   M7
24.848    26.000  ``disp_dst_tag[0:9]``       10   M7
26.128    27.152  ``disp_payload_idx[0:8]``   9    M7
27.280    27.536  ``disp_op_class[0:2]``      3    M7
27.664    28.688  ``disp_payload_idx[36:44]`` 9    M7
29.712    29.968  ``disp_op_class[12:14]``    3    M7
54.416    54.416  ``cred_return[4]``          1    M7
59.792    59.792  ``cred_return[0]``          1    M7
68.112    68.112  ``disp_valid[4]``           1    M7
68.240    68.240  ``disp_valid[0]``           1    M7
68.368    68.368  ``disp_src1_ready[4]``      1    M7
68.496    68.496  ``disp_src1_ready[0]``      1    M7
68.624    68.624  ``disp_src0_ready[4]``      1    M7
68.752    68.752  ``disp_src0_ready[0]``      1    M7
68.880    70.032  ``disp_src1_tag[40:49]``    10   M7
70.160    71.312  ``disp_src0_tag[40:49]``    10   M7
71.440    72.592  ``disp_src1_tag[0:9]``      10   M7
72.720    73.872  ``disp_src0_tag[0:9]``      10   M7
83.984    83.984  ``cred_return[5]``          1    M7
84.112    84.112  ``cred_return[1]``          1    M7
84.240    84.240  ``disp_valid[5]``           1    M7
86.544    86.544  ``disp_valid[1]``           1    M7
104.720   105.872 ``disp_dst_tag[50:59]``     10   M7
106.000   107.152 ``disp_dst_tag[10:19]``     10   M7
107.536   108.560 ``disp_payload_idx[9:17]``  9    M7
108.688   109.712 ``disp_payload_idx[45:53]`` 9    M7
109.840   110.096 ``disp_op_class[3:5]``      3    M7
111.760   112.016 ``disp_op_class[15:17]``    3    M7
149.520   150.672 ``disp_src0_tag[50:59]``    10   M7
150.800   151.952 ``disp_src0_tag[10:19]``    10   M7
152.080   153.232 ``disp_src1_tag[50:59]``    10   M7
154.256   154.256 ``disp_src1_ready[5]``      1    M7
154.384   154.384 ``disp_src1_ready[1]``      1    M7
154.512   154.512 ``disp_src0_ready[5]``      1    M7
154.640   154.640 ``disp_src0_ready[1]``      1    M7
154.768   155.920 ``disp_src1_tag[10:19]``    10   M7
159.120   159.120 ``cred_hold``               1    M7
159.248   159.248 ``cred_vec_hold``           1    M7
166.032   166.032 ``cred_return[2]``          1    M7
166.160   166.160 ``cred_return[6]``          1    M7
166.288   166.288 ``disp_valid[2]``           1    M7
166.416   166.416 ``disp_valid[6]``           1    M7
182.800   183.952 ``disp_src0_tag[60:69]``    10   M7
184.336   184.336 ``disp_src0_ready[6]``      1    M7
184.464   185.616 ``disp_src0_tag[20:29]``    10   M7
187.152   187.152 ``disp_src0_ready[2]``      1    M7
188.432   189.584 ``disp_dst_tag[60:69]``     10   M7
189.712   190.864 ``disp_dst_tag[20:29]``     10   M7
190.992   192.144 ``disp_src1_tag[60:69]``    10   M7
192.272   192.272 ``disp_src1_ready[6]``      1    M7
192.784   193.808 ``disp_payload_idx[18:26]`` 9    M7
194.192   195.216 ``disp_payload_idx[54:62]`` 9    M7
195.344   196.496 ``disp_src1_tag[20:29]``    10   M7
197.264   197.520 ``disp_op_class[18:20]``    3    M7
203.664   203.664 ``disp_src1_ready[2]``      1    M7
208.912   209.168 ``disp_op_class[6:8]``      3    M7
248.080   249.232 ``disp_src0_tag[30:39]``    10   M7
249.360   249.360 ``cred_return[3]``          1    M7
249.488   249.488 ``cred_return[7]``          1    M7
249.616   249.616 ``disp_src0_ready[3]``      1    M7
249.744   249.744 ``disp_src0_ready[7]``      1    M7
249.872   249.872 ``disp_src1_ready[3]``      1    M7
250.000   250.000 ``disp_src1_ready[7]``      1    M7
250.128   250.128 ``disp_valid[3]``           1    M7
250.256   250.256 ``disp_valid[7]``           1    M7
251.280   252.432 ``disp_src0_tag[70:79]``    10   M7
252.560   253.712 ``disp_src1_tag[30:39]``    10   M7
253.840   254.992 ``disp_src1_tag[70:79]``    10   M7
269.584   270.736 ``disp_dst_tag[70:79]``     10   M7
270.864   272.016 ``disp_dst_tag[30:39]``     10   M7
272.912   273.936 ``disp_payload_idx[27:35]`` 9    M7
274.064   275.088 ``disp_payload_idx[63:71]`` 9    M7
275.216   275.472 ``disp_op_class[9:11]``     3    M7
275.600   275.856 ``disp_op_class[21:23]``    3    M7
========= ======= =========================== ==== =====

South edge
----------

316 pins, listed west to east.

========= ======= ========================== ==== =====
From (um) To (um) Ports                      Pins Layer
========= ======= ========================== ==== =====
47.632    47.632  ``iss_valid[0]``           1    M7
48.400    48.400  ``iss_valid[4]``           1    M7
54.928    56.080  ``iss_dst_tag[0:9]``       10   M7
56.848    58.000  ``iss_dst_tag[40:49]``     10   M7
64.656    65.680  ``iss_payload_idx[0:8]``   9    M7
65.808    66.832  ``iss_payload_idx[36:44]`` 9    M7
67.728    67.984  ``iss_op_class[0:2]``      3    M7
68.112    68.368  ``iss_op_class[12:14]``    3    M7
129.680   129.680 ``iss_valid[1]``           1    M7
129.808   129.808 ``iss_valid[5]``           1    M7
136.080   137.232 ``iss_dst_tag[10:19]``     10   M7
137.360   138.512 ``iss_dst_tag[50:59]``     10   M7
141.072   141.328 ``iss_op_class[15:17]``    3    M7
141.456   142.480 ``iss_payload_idx[9:17]``  9    M7
143.504   144.528 ``iss_payload_idx[45:53]`` 9    M7
144.656   144.912 ``iss_op_class[3:5]``      3    M7
154.768   157.968 ``wk_valid[0:2]``          3    M7
158.864   158.864 ``wk_valid[4]``            1    M7
158.992   160.144 ``wk_tag[110:119]``        10   M7
160.272   161.424 ``wk_tag[100:109]``        10   M7
161.552   163.984 ``wk_tag[70:89]``          20   M7
164.880   165.136 ``wk_valid[5:7]``          3    M7
165.264   165.264 ``wk_valid[3]``            1    M7
165.520   165.904 ``wk_valid[8:11]``         4    M7
166.032   167.184 ``wk_tag[40:49]``          10   M7
167.312   168.464 ``wk_tag[60:69]``          10   M7
168.592   169.744 ``wk_tag[20:29]``          10   M7
169.872   171.024 ``wk_tag[10:19]``          10   M7
171.152   172.304 ``wk_tag[0:9]``            10   M7
172.432   173.584 ``wk_tag[30:39]``          10   M7
173.712   174.864 ``wk_tag[50:59]``          10   M7
175.760   176.912 ``wk_tag[90:99]``          10   M7
211.728   211.728 ``iss_valid[2]``           1    M7
211.984   211.984 ``iss_valid[6]``           1    M7
219.024   220.176 ``iss_dst_tag[20:29]``     10   M7
220.304   221.456 ``iss_dst_tag[60:69]``     10   M7
227.856   228.880 ``iss_payload_idx[18:26]`` 9    M7
229.904   230.928 ``iss_payload_idx[54:62]`` 9    M7
231.312   231.568 ``iss_op_class[6:8]``      3    M7
231.696   231.952 ``iss_op_class[18:20]``    3    M7
293.520   293.520 ``iss_valid[3]``           1    M7
293.648   293.648 ``iss_valid[7]``           1    M7
300.176   301.328 ``iss_dst_tag[30:39]``     10   M7
301.456   302.608 ``iss_dst_tag[70:79]``     10   M7
310.672   311.696 ``iss_payload_idx[27:35]`` 9    M7
311.824   312.848 ``iss_payload_idx[63:71]`` 9    M7
313.232   313.488 ``iss_op_class[9:11]``     3    M7
313.616   313.872 ``iss_op_class[21:23]``    3    M7
========= ======= ========================== ==== =====

West edge
---------

80 pins, listed south to north.

========= ======= =================== ==== =====
From (um) To (um) Ports               Pins Layer
========= ======= =================== ==== =====
85.404    85.404  ``reg_clk``         1    M4
85.500    85.500  ``clk``             1    M4
85.596    85.596  ``reg_req``         1    M4
85.692    85.692  ``reg_write``       1    M4
85.788    86.460  ``reg_addr[0:7]``   8    M4
86.556    89.532  ``reg_rdata[0:31]`` 32   M4
89.628    92.604  ``reg_wdata[0:31]`` 32   M4
92.700    92.700  ``reg_ack``         1    M4
92.796    92.796  ``reg_rst_n``       1    M4
92.892    92.892  ``rst_n``           1    M4
93.084    93.084  ``pwr_vec_iso``     1    M4
========= ======= =================== ==== =====

East edge
---------

24 pins, listed south to north.

========= ======= ================== ==== =====
From (um) To (um) Ports              Pins Layer
========= ======= ================== ==== =====
84.252    85.212  ``scan_out[0:10]`` 11   M4
85.308    86.268  ``scan_in[0:10]``  11   M4
87.804    87.804  ``scan_en``        1    M4
91.164    91.164  ``scan_mode``      1    M4
========= ======= ================== ==== =====
