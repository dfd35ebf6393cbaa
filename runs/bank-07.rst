bank-07: synthesis with 16 filter entries
=========================================

============================  =========  =========
figure                        bank-01    bank-07
============================  =========  =========
filter entries                12         16
standard cells                17,147     20,225
flops (DFFHQNx1)              2,884      3,350
buffers                       2,088      2,259
clock gates (ICGx2)           28         36
logic cells                   12,146     14,579
cell area (um2)               2,341.7    2,820.9
============================  =========  =========

With the flops at scan size the cells take 3,065.1 um2, and with the SRAMs
4,782.1 um2, so the core needs 9,196 um2 at 52%, 117.45 x 78.30 um at 3:2.
The new outline is 117.456 um (2,447 M5 pitches) by 78.304 um (0.032 um
plus 1,223 M6 pitches), 1.5000:1. The pin edge still holds all 734 pins at
two tracks, and 26 bands of 16 tracks reserve 34.0% of the M6 tracks.
