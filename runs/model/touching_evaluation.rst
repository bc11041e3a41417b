Multiplicity of touching tracks
===============================

Command ``touching evaluate 1000000 1000019``, run on 2026-12-21, with the reset values of the
ESTIMATOR registers. Seeds 1000000 to 1000019 are evaluation seeds, one flood frame each
at 0.0191 electrons per pixel.

Summary
-------

The following table gives the totals.

=====================================  ==========
Quantity                               Value
=====================================  ==========
electrons generated                    399478
electrons in no blob                   43
blobs                                  280176
blobs with more than one electron      76622
blobs with k equal to the truth        90.24 %
sum of k over electrons in blobs       0.9918
=====================================  ==========

Confusion
---------

The following table gives the number of blobs by true electron count (rows, 8
stands for 8 or more) and estimated k (columns).

=====  ========  ========  ========  ========  ========  ========  ========
True   k=1       k=2       k=3       k=4       k=5       k=6       k=7
=====  ========  ========  ========  ========  ========  ========  ========
0      17        0         0         0         0         0         0       
1      196960    6577      0         0         0         0         0       
2      7565      39595     3273      11        0         0         0       
3      3         4061      11100     1219      24        0         0       
4      0         16        1924      3232      640       23        1       
5      0         0         35        764       1224      290       8       
6      0         0         0         28        337       514       82      
7      0         0         0         0         18        151       194     
8      0         0         0         0         0         7         283     
=====  ========  ========  ========  ========  ========  ========  ========
