Ingleton-RAR pinout
===================

This file is generated from the final database by ``scripts/pinout.tcl`` (``make pinout``) and must not be edited by hand.

Pads are numbered clockwise from the northwest corner: the north side from west to east, the east side from north to south, the south side from east to west and the west side from south to north. Corner and filler cells are left out. Coordinates are the pad cell centres in um, with the die origin at the southwest corner.

=== ===== ========================= ============ ================ ====== ======
pad side  instance                  cell         net              x      y
=== ===== ========================= ============ ================ ====== ======
1   north ``iovdd_north_0``         I/O VDD      ``IOVDD``        406.0  2003.0
2   north ``vdd_north_0``           core VDD     ``VDD``          579.0  2003.0
3   north ``vss_north_0``           core VSS     ``VSS``          752.0  2003.0
4   north ``iovss_north_0``         I/O VSS      ``IOVSS``        925.0  2003.0
5   north ``rst_n_pad``             input        ``rst_n``        1098.0 2003.0
6   north ``iovdd_north_1``         I/O VDD      ``IOVDD``        1271.0 2003.0
7   north ``vdd_north_1``           core VDD     ``VDD``          1444.0 2003.0
8   north ``vss_north_1``           core VSS     ``VSS``          1617.0 2003.0
9   north ``iovss_north_1``         I/O VSS      ``IOVSS``        1790.0 2003.0
10  north ``core_clk_pad``          input        ``core_clk``     1963.0 2003.0
11  east  ``iovss_east_1``          I/O VSS      ``IOVSS``        2139.0 1860.0
12  east  ``iovdd_east_1``          I/O VDD      ``IOVDD``        2139.0 1754.0
13  east  ``vss_east_0``            core VSS     ``VSS``          2139.0 1648.0
14  east  ``fe_ctrl_pads[0].pad``   4 mA output  ``fe_ctrl[0]``   2139.0 1542.0
15  east  ``fe_ctrl_pads[1].pad``   4 mA output  ``fe_ctrl[1]``   2139.0 1435.0
16  east  ``fe_ctrl_pads[2].pad``   4 mA output  ``fe_ctrl[2]``   2139.0 1329.0
17  east  ``fe_ctrl_pads[3].pad``   4 mA output  ``fe_ctrl[3]``   2139.0 1223.0
18  east  ``fe_ctrl_pads[4].pad``   4 mA output  ``fe_ctrl[4]``   2139.0 1116.0
19  east  ``fe_ctrl_pads[5].pad``   4 mA output  ``fe_ctrl[5]``   2139.0 1010.0
20  east  ``fe_ctrl_pads[6].pad``   4 mA output  ``fe_ctrl[6]``   2139.0 904.0
21  east  ``vdd_east_0``            core VDD     ``VDD``          2139.0 798.0
22  east  ``fe_status_pads[0].pad`` 4 mA output  ``fe_status[0]`` 2139.0 691.0
23  east  ``fe_status_pads[1].pad`` 4 mA output  ``fe_status[1]`` 2139.0 585.0
24  east  ``iovss_east_0``          I/O VSS      ``IOVSS``        2139.0 479.0
25  east  ``iovdd_east_0``          I/O VDD      ``IOVDD``        2139.0 373.0
26  south ``iovss_south_1``         I/O VSS      ``IOVSS``        2006.0 230.0
27  south ``iovdd_south_1``         I/O VDD      ``IOVDD``        1920.0 230.0
28  south ``scan_out_pads[0].pad``  16 mA output ``scan_out[0]``  1833.0 230.0
29  south ``scan_out_pads[1].pad``  16 mA output ``scan_out[1]``  1747.0 230.0
30  south ``scan_in_pads[0].pad``   input        ``scan_in[0]``   1660.0 230.0
31  south ``scan_in_pads[1].pad``   input        ``scan_in[1]``   1574.0 230.0
32  south ``vss_south_1``           core VSS     ``VSS``          1487.0 230.0
33  south ``vdd_south_1``           core VDD     ``VDD``          1401.0 230.0
34  south ``scan_en_pad``           input        ``scan_en``      1314.0 230.0
35  south ``test_mode_pads[0].pad`` input        ``test_mode[0]`` 1228.0 230.0
36  south ``test_mode_pads[1].pad`` input        ``test_mode[1]`` 1141.0 230.0
37  south ``irq_pad``               4 mA output  ``irq``          1055.0 230.0
38  south ``vss_south_0``           core VSS     ``VSS``          968.0  230.0
39  south ``vdd_south_0``           core VDD     ``VDD``          882.0  230.0
40  south ``spi_miso_pad``          16 mA output ``spi_miso``     795.0  230.0
41  south ``spi_mosi_pad``          input        ``spi_mosi``     709.0  230.0
42  south ``spi_cs_n_pad``          input        ``spi_cs_n``     622.0  230.0
43  south ``spi_sck_pad``           input        ``spi_sck``      536.0  230.0
44  south ``iovss_south_0``         I/O VSS      ``IOVSS``        449.0  230.0
45  south ``iovdd_south_0``         I/O VDD      ``IOVDD``        363.0  230.0
46  west  ``adc_q_pads[7].pad``     input        ``adc_q[7]``     230.0  361.0
47  west  ``adc_q_pads[6].pad``     input        ``adc_q[6]``     230.0  445.0
48  west  ``adc_q_pads[5].pad``     input        ``adc_q[5]``     230.0  529.0
49  west  ``adc_q_pads[4].pad``     input        ``adc_q[4]``     230.0  613.0
50  west  ``adc_q_pads[3].pad``     input        ``adc_q[3]``     230.0  697.0
51  west  ``adc_q_pads[2].pad``     input        ``adc_q[2]``     230.0  781.0
52  west  ``adc_q_pads[1].pad``     input        ``adc_q[1]``     230.0  865.0
53  west  ``adc_q_pads[0].pad``     input        ``adc_q[0]``     230.0  949.0
54  west  ``vdd_west_0``            core VDD     ``VDD``          230.0  1033.0
55  west  ``adc_clk_pad``           input        ``adc_clk``      230.0  1116.0
56  west  ``vss_west_0``            core VSS     ``VSS``          230.0  1200.0
57  west  ``adc_i_pads[7].pad``     input        ``adc_i[7]``     230.0  1284.0
58  west  ``adc_i_pads[6].pad``     input        ``adc_i[6]``     230.0  1368.0
59  west  ``adc_i_pads[5].pad``     input        ``adc_i[5]``     230.0  1452.0
60  west  ``adc_i_pads[4].pad``     input        ``adc_i[4]``     230.0  1536.0
61  west  ``adc_i_pads[3].pad``     input        ``adc_i[3]``     230.0  1620.0
62  west  ``adc_i_pads[2].pad``     input        ``adc_i[2]``     230.0  1704.0
63  west  ``adc_i_pads[1].pad``     input        ``adc_i[1]``     230.0  1788.0
64  west  ``adc_i_pads[0].pad``     input        ``adc_i[0]``     230.0  1872.0
=== ===== ========================= ============ ================ ====== ======

Pad count
---------

============ ===== ==== ===== ==== =====
cell         north east south west total
============ ===== ==== ===== ==== =====
input        2     0    8     17   27
4 mA output  0     9    1     0    10
16 mA output 0     0    3     0    3
core VDD     2     1    2     1    6
core VSS     2     1    2     1    6
I/O VDD      2     2    2     0    6
I/O VSS      2     2    2     0    6
all          10    15   20    19   64
============ ===== ==== ===== ==== =====
