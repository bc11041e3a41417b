Head accuracy on isolated tracks
================================

Command ``accuracy 1000000 1099999``, run on 2026-12-21, with the reset values of the ESTIMATOR
registers. Seeds 1000000 to 1099999 are evaluation seeds.

Result
------

The following table gives the share of tracks whose head is within 0.5 pixel of
the true entry point. The target is 90%.

==========  ==========  ==========
Tracks      Hits        Share
==========  ==========  ==========
100000      58601       58.60 %
==========  ==========  ==========

The following table gives the share by projected track length.

============  ==========  ==========
Length (px)   Tracks      Share
============  ==========  ==========
0.5 to 1.0    14365       46.73 %
1.0 to 1.5    14213       44.72 %
1.5 to 2.0    14233       55.01 %
2.0 to 2.5    14373       62.21 %
2.5 to 3.0    14355       66.03 %
3.0 to 3.5    14260       67.42 %
3.5 to 4.0    14201       68.08 %
============  ==========  ==========

Misses
------

Each miss is given the first cause that applies, in the order of the table.

=========================  ==========  ==========
Cause                      Misses      Of tracks
=========================  ==========  ==========
no blob                    0           0.00 %
box or centroid mode       1424        1.42 %
wrong end                  30707       30.71 %
entry off the axis         1325        1.32 %
error along the axis       7943        7.94 %
=========================  ==========  ==========

The following table lists the first 30 misses.

=========  ======  ================  ================  ======  =========================
Seed       Length  Entry             Head              Error   Cause
=========  ======  ================  ================  ======  =========================
1000000    0.71      82.90,  694.81    83.38,  694.38  0.64    error along the axis
1000004    2.36     955.60,  773.30   957.12,  771.38  2.46    wrong end
1000005    1.56     593.32,  403.41   593.62,  404.12  0.78    box or centroid mode
1000006    0.60     562.90,  505.88   563.38,  506.12  0.53    error along the axis
1000009    2.43      33.80,  710.61    33.62,  710.12  0.52    error along the axis
1000018    1.28     700.49,  376.74   701.38,  378.12  1.65    wrong end
1000019    0.96     682.48,  816.11   681.62,  815.38  1.12    wrong end
1000024    0.83     985.29,  731.02   984.88,  731.62  0.73    error along the axis
1000027    3.82     943.61,  617.10   940.12,  618.12  3.64    wrong end
1000029    2.83     854.78,  187.23   852.38,  189.12  3.07    wrong end
1000032    3.02     237.54,  351.49   239.38,  353.62  2.82    wrong end
1000033    2.28     960.57,  382.71   962.62,  381.62  2.32    wrong end
1000034    3.26     200.17,  761.13   199.38,  761.38  0.83    error along the axis
1000035    1.58     187.83,  139.79   186.62,  139.38  1.27    wrong end
1000037    3.08     714.02,  578.93   713.88,  581.88  2.95    wrong end
1000039    1.09     366.39,  524.84   366.12,  524.38  0.54    entry off the axis
1000041    0.86     354.93,  514.34   354.12,  514.62  0.85    wrong end
1000043    3.75     599.08,  948.54   601.88,  945.62  4.04    wrong end
1000045    1.52     598.37,  210.24   600.12,  209.38  1.96    wrong end
1000047    0.75     952.25,  983.93   951.88,  983.38  0.67    wrong end
1000049    1.32     697.44,  562.43   696.88,  563.62  1.33    wrong end
1000053    2.07     820.67,  552.54   819.62,  550.62  2.18    wrong end
1000054    1.50     312.87,  213.41   312.38,  213.62  0.54    error along the axis
1000058    0.78      56.62,  380.20    56.88,  379.38  0.86    wrong end
1000060    3.25     792.42,  538.34   795.62,  540.38  3.80    wrong end
1000063    1.00     495.45,  507.41   496.12,  507.62  0.71    box or centroid mode
1000065    1.24     856.33,  691.32   856.62,  692.12  0.86    box or centroid mode
1000066    0.90     209.74,  148.70   208.88,  149.62  1.27    wrong end
1000067    1.76      19.75,  840.32    19.62,  842.62  2.31    wrong end
1000068    3.26     611.01,  328.75   610.38,  328.62  0.65    error along the axis
=========  ======  ================  ================  ======  =========================
