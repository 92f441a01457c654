eco-frozen-hang: a core reset of one clk edge hangs a register access
======================================================================

This run decided the ECO of release 1.3. Release 1.2 signs off both levels,
but its record listed one weakness found by reading and never run: in test
mode the reset synchronizers are bypassed, so a core reset (``rst_n``) can be
a single ``clk`` edge, and if that pulse falls between two ``hclk`` edges
while a register access is in the bridge, the fabric half's synchronizer of
the core reset never sees it. Two checks were written from the interface
first and run on the frozen RTL (``rtl/`` as released). Both fail.

The bench
---------

``eco/bench.patch`` adds to ``+test=reset_core`` (seeds 10 and 12) a sweep
in test mode: a core reset of exactly one ``clk`` edge at every ``clk`` edge
from 3 cycles before the address phase of a read, and of a write, to 16
edges past its normal end, with both edges of the pulse kept 20 ps from any
``hclk`` edge, and the same for a fabric reset of one ``hclk`` edge. The
access carries the complement of the register's reset value, so mixed bits
show. ``make eco-bench-frozen-fails`` runs it on the frozen RTL (seed 10):

.. list-table::
   :header-rows: 1

   * - Sweep (seed 10)
     - Placements
     - Hung
   * - Core reset, read
     - 49
     - 8
   * - Core reset, write
     - 49
     - 5
   * - Fabric reset, read
     - 19
     - 0
   * - Fabric reset, write
     - 19
     - 0

Seed 12 hangs 7 and 6. Every hang has the pulse between two ``hclk`` edges,
9.0 to 16.5 ns after the address phase (``hclk`` edges 4 to 7 of the data
phase). The first line of the log, with one character for each ``hclk``
edge (``1`` the idle edge and the address phase, ``0`` a wait state, ``^``
the ``clk`` edge with ``rst_n`` low)::

    ERROR 21275.613 ns cycle 22610: core reset of one clk edge 9.040 ns from the
    address phase of a read (placement 13, no hclk edge inside the pulse): the
    access had not ended after 401 hclk cycles; ... 11000^00000000000000000000...

``ahb_hreadyout`` never rises again. The other ten runs pass.

The proof
---------

``make bridge-response-fails`` models the slave and both halves of the
bridge with ``clk`` rising two or three times per ``hclk`` cycle, both resets
free at every edge of their own clock, and a register reply within 7 ``clk``
edges. On the frozen RTL, at the interface's 24 cycles, BMC is clean to 70
frames and PDR finds a trace in frame 103 (43 s). The lines of
``build/eco/bridge-response/frozen-24/trace.txt`` around the pulse, with the
registers after each edge (slave, request and done columns left out)::

    step hclk edges    rst_n hresetn      fabric core_running bridge_request acknowledge_sync        core request_sync acknowledge
      38   10 clk+hclk     1       1     REQUEST            1              1                0 ACKNOWLEDGE            1           1
      40   10 clk          0       -     REQUEST            1              1                0    WAIT_LOW            1           0
      42   11 clk+hclk     1       1     REQUEST            1              1                0    WAIT_LOW            1           0

The core half raises the acknowledge, a ``clk`` edge between two ``hclk``
edges samples ``rst_n`` low, and the core half restarts in WAIT_LOW with the
acknowledge cleared. No ``hclk`` edge samples the reset, so the fabric half
keeps ``core_running`` high and waits in REQUEST for an acknowledge, while
the core half waits for the request to drop. Nothing changes until the
trace holds ``rst_n`` low at ``hclk`` edges 23 and 24, which the fabric half
does see, and the data phase then ends after 25 cycles. A copy of the model that allows only one
``clk`` edge with ``rst_n`` low (not kept) shows the same lock with no end.

Diagnosis and fix
-----------------

The fabric half learns of a core reset only by sampling the reset itself,
so a pulse shorter than an ``hclk`` period can pass unseen, and neither half
can then leave its state. The fix (``eco/rtl.patch``) makes the core half
tell the fabric half: it drives ``core_ready``, low from the core reset until
it has seen the request low, and the fabric half synchronizes that in place
of the reset. The low level lasts as long as an access is outstanding, so
the fabric half sees it whatever the pulse's length, ends the access with
ERROR and drops the request, and the core half then leaves WAIT_LOW.

On the patched RTL both checks pass: every placement of both sweeps ends,
with 37 OKAY and 12 ERROR for the read and 34 and 14 for the write, and PDR
proves every access ends within 15 ``hclk`` cycles with one done (12 s after
a clean BMC to 70 frames). At 14 cycles it finds a trace, so 15 is exact for
the model's reply bound.
