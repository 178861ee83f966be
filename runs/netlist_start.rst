Netlist runs from a random start state
======================================

The sign-off command's gate-level check runs every bench run on the synthesized and the routed netlist
from three random start states and from all ones, with the bench's own variables filled the same way.
Its first runs, on the routed databases of commit a7682ed, failed at both levels, although the same runs
pass on the RTL from a zero start.

At the slice level (the slice as a netlist, the top as RTL) the workload run failed on the response
channel's handshake rule::

    BENCH ERROR: port 0 response withdrawn or changed before it was accepted

The bench judged the response channel from the first edge, while reset had not yet acted on the random
state. It now tracks a waiting response only once reset has been low for four edges or has ended.

At the top level (the top as a netlist, the slices as RTL) two faults showed. From three of the four
starts the queue's assertion on its victim count failed at the first edge, because the slice's
registered reset was itself still random there, so the assertion was not yet disabled::

    %Error: msc_crq.sv:926: Assertion failed in msc_tb.dut.u_u_slice0.u_crq

Each unit with assertions now starts checking at its first reset, through a register with a start value
that only the assertions read and that synthesis removes. From every start the collide and random-page
runs then reported victims of lines that no request had written::

    BENCH ERROR: unexpected VICTIM f873adb48e at 6900 for WRITEBACK port 0 id 129 addr baf3adb48e
    (slice 2, accepted at 6843) (0 expected)

A trace of the DRAM model showed reads of never-written sets returning one constant burst. The model
read its associative array through a conditional expression, and the simulator reads a missing key's
default element there, which the random start had filled. The model and the scoreboard now test for
the key with an if statement before any read.

The same runs were repeated on the RTL built with random start values (ten runs, three seeds and all
ones, 40 runs), and all passed. The gate-level check was then run again on the databases of commit
a7682ed with these changes: at the slice level with the workload run, the only run its configuration
listed then (2 of 2 items), and at the top level with all ten runs (20 of 20 items, 488 s).

=========================================  ==============================  ==============
run                                        before                          after
=========================================  ==============================  ==============
slice level, workload, 4 starts x 2        fail (handshake, bench)         pass
top level, 10 runs x 4 starts x 2          0 of 20 items                   20 of 20 items
RTL with random start, 10 runs x 4 starts  collide, random_pages fail      40 of 40 pass
=========================================  ==============================  ==============
