# Fragment load of model flood frames

Run on 2026-12-21 on commit 1531371 with the model's track generator and study
chain (flood frames, correction and 8-connected labeling of the whole frame).

```
make -C tests/unit/merge seam-load
# builds tests/unit/merge/seam_load.cpp with model/studies/chain.cpp,
# model/src/tracks.cpp and model/src/estimator.cpp, then runs
seam_load 1 20 0.0191 6
seam_load 1 20 0.0382 6
```

Seeds 1 to 20 are flood-frame seeds of the track model. A blob counts when it
has a pixel in column 0 or 127 of a stripe, and each 8-connected part of it
inside one stripe that touches such a column counts as a fragment. A fragment
is taken as alive from its first edge row to six row times after its blob's last
row, which covers the channel's completion, walk and the merge unit's
measurement.

## Result

```
frames 20, dose 0.0191 per pixel, latency 6 rows
fragments per stripe per frame  87.7
seam blobs per frame            477.8 (212.2 cross a seam)
seam pixels per frame           3868.2
largest seam blob               59 pixels, most members 6
peak live fragments             19
peak pixels held                120
frames 20, dose 0.0382 per pixel, latency 6 rows
fragments per stripe per frame  148.2
seam blobs per frame            756.8 (375.9 cross a seam)
seam pixels per frame           10005.7
largest seam blob               155 pixels, most members 8
peak live fragments             25
peak pixels held                256
```

The first estimate of about 100 fragments per stripe per frame at the rated
dose holds (87.7). The 64 slots, the 1,024-entry pixel store and the 16-member
list keep a factor of two or more over the peaks at twice the rated dose.

## Not checked

The six-row lifetime is an assumption, not a measurement of the RTL. Merged-away
labels are not counted. Twenty frames per dose give no tail estimate of the
peaks.
