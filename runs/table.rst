Runs
====

Each row is one run of a level's flow. Timing is the functional mode at SS from
``place_timing_func_slow.txt``, with ideal clocks and estimated parasitics, so every figure
is an estimate. Cell counts and areas leave out taps and SRAMs.

Lane
----

The lane runs on 8 threads. None has reached global or detailed routing yet, so there is no
overflow or DRC count.

===  ==============================  =========  ========  ========  =========  ========  ===  =========  ======
Run  Change                          Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area um2   Cells
===  ==============================  =========  ========  ========  =========  ========  ===  =========  ======
1    first RTL                       synthesis  n/a       n/a       n/a        n/a       n/a  4,516.1    37,180
2    first RTL                       placed     +1.7      0         +3.3       n/a       n/a  4,768.5    36,936
3    scan stitch, failed on          global     n/a       n/a       n/a        n/a       n/a  n/a        n/a
     EST-0104                        placement
4    new RTL, no SLVT buffers,       placed     -46.6     -7,113.7  +10.8      n/a       n/a  4,845.6    37,309
     ``scan_en`` in one cycle
5    ``scan_en`` over six cycles,    placed     +1.7      0         +5.3       n/a       n/a  4,770.5    36,759
     SLVT buffers in repair
6    tap estimate, input drivers     placed     +7.8      0         +10.4      n/a       n/a  4,768.0    36,673
7    flat synthesis (scratch)        placed     -4.0      -17.4     +11.0      n/a       n/a  4,513.1    34,292
8    ``OC_WIDTH`` 6 (scratch)        synthesis  n/a       n/a       n/a        n/a       n/a  3,634.3    29,999
9    ``OC_WIDTH`` 7 (scratch)        synthesis  n/a       n/a       n/a        n/a       n/a  4,115.6    34,060
10   RTL at ``OC_WIDTH`` 6           placed     -0.1      -0.1      +10.3      n/a       n/a  3,788.9    29,312
11   density 0.47                    placed     +2.3      0         +10.8      n/a       n/a  3,797.5    29,385
===  ==============================  =========  ========  ========  =========  ========  ===  =========  ======

Run 11 is the current lane. Runs 1 to 9 are at ``OC_WIDTH`` 8 unless stated. The records
give the details: the synthesis record for runs 1, 7, 8 and 9, the scan record for run 3, the
scan enable record for runs 4 and 5, and the placement record for runs 10 and 11. Runs 5 and
6 differ by the floorplan's tap estimate (a 0.27 um lower core) and by the driving cell that
``func.sdc`` gives every input from run 6 on. The RTL set ``OC_WIDTH`` to 6 between runs 6
and 10.
