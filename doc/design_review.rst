Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row below is a fault that was shown with a failing case, the
change made to the plan, and the test or run that covers it. Rows C1 to C5
come from a second round, which worked the corrections made after the first
full pass against the budgets. Rows C6 to C8 come from a third round,
which worked the fourth clock attempt (plan, section Fourth attempt)
against the plan's budget and the requirements, with the clock report of
the placed top after the tree (SS, placement estimates) and the release
build's own reports. The SLVT share, the utilization and the regions'
densities, the pin sides, the ring master's placement and hold at the ring
ports, scan shift and the partition's models with the top's clock slews gave
no failing case in that round. Runs of the testbench are named by their
``+test=`` argument.

======= ================================================ ======== ================================================ ==================================
finding failing case                                     severity fix                                              covered by
======= ================================================ ======== ================================================ ==================================
R1      entry 0 is reallocated to pixel 200 in the       serious  the lookup compares against the tags as they     ``collisions`` (victim hit in the
        update stage while an event to its old pixel              will be after the update stage's write; no       next cycle, hit during a flush)
        100 is in the lookup stage and then adds into             event adds into an entry reallocated or
        entry 0                                                   flushed after its lookup
R2      valid and data from flops with ready seen only   serious  data flops load only while res_valid is low;     ``stalls`` (random res_ready,
        by a flop: a stall duplicates, drops or                   res_ready drives one gate into the res_valid     every result once and in order);
        reorders a result                                         flop                                             res_ready input path in timing
R3      at 0.94 events per cycle the queues are never    serious  the flush ends with a frame-end token in each    ``workload`` (frame end under
        all empty, so a read-out waiting for empty                queue; the sweep starts when all eight banks     full traffic, FIGURE readout_ns,
        queues never starts                                       have applied theirs; membership is per word      two frames add up per pixel)
R4      a partition sleeps while its bank still returns  serious  a region stays awake while it owes or is owed    ``lowflux``; the message model
        credits; a record reaches a sleeping bank                 a credit or has a record in flight; banks wake   with gating
                                                                  on the partition's request
R5      a gated quadrant keeps its combining entries     serious  every gate enable resets to 1 and stays 1 until  ``reset_core`` (idle quadrants
        through a core reset and reports them later               every bank has cleared its memories              holding entries); gate-level runs
R6      a core reset alone resets the FIFO read pointer  serious  only the ev reset clears the FIFO pointers and   ``reset_core``, ``reset_ev`` with
        and recounts old words; an ev reset alone                 credits, and clears the read side through a      a sender model that fails above
        leaves the sender with 14 credits for 8 slots             synchronizer; credits held during a core reset   8 credits
R7      65,000 events saturate gate A alone and the RLD  serious  whole-record saturation; reserved code 0xFFFF    ``saturation`` against the
        lifetime comes out 28% long; A = B and dark               for saturated, empty and undefined cases         reference model
        pixels divide by zero
R8      a 50 x 100 um partition at 58% cannot hold its   serious  outline derived once from the first synthesis,   first synthesis and the
        flops                                                     fixed since the RTL freeze                       utilization script, runs/;
                                                                                                                   sign-off's goals check
                                                                                                                   (die_area_um2, 6,790 um2)
R9      the top outline and a turned macro stack miss    serious  upright macro pairs facing vertical bank         utilization script on the placed
        52% and do not fit                                        channels in one band; the outline as             top, runs/; sign-off's goals
                                                                  corrected by C2                                  check (die_area_um2, 98,000 um2)
R10     one gate for sequencer, solver and result spans  serious  14 gates, with separate sequencer and solver     per-region clock report
        the die and its leaf tree misses 350 ps                   gates
R11     enable registers on the trunk see 130 to 170 ps  serious  enable registers beside their gates on short     per-region clock report; gating
        of skew from leaf flops                                   branches balanced to the region's leaf latency   checks at SS
R12     the IR split does not match the expected drops   minor    0.5% partition, 2.5% top                         signoff ir at both levels
S1      an ev reset of a sleeping quadrant leaves the    serious  the synchronized ev reset is a wake request      ``reset_ev`` (sleeping quadrant)
        read pointer on a gated clock at its old value            that holds the gate open until the read side
                                                                  is clear
S2      light on columns 0 and 4 of a quadrant sends     serious  bank = column[0] XOR row[0], macro = column[1]   ``capacity`` (striped and single
        every record to one macro and halves                      XOR row[1]                                       column patterns)
        throughput
S3      the asynchronous edge of a reset reaches the D   serious  two plain flops after each reset synchronizer    structure of rld_reset_sync;
        input of synchronous-reset flops near a clock                                                              ``reset_ring`` in mid-access
        edge and can corrupt a ring write
S4      a corrected mean above half the window, A = B    serious  0xFFFF for RLD when A' <= B', for CoM when the   ``saturation`` (mean at and above
        and A < B give no valid lifetime but a number             mean is <= 0 or >= T/2, and for any result       half the window, A = B, A < B)
                                                                  beyond 16 bits
C1      in shift a partition's core_clk pin gets         serious  scan_clk enters through the core_clk pin alone,  ``make flat-timing`` in shift at
        scan_clk through the top's trunk, its ring_clk            with clock muxes inside the partition for its    SS and FF, passing and agreeing
        pin through the ring tree and its scan_clk pin            ev_clk and ring_clk trees; the scan_clk pin is   with the partition's own figures;
        from the port, all at 0 ps in its shift SDC;              removed and the shift SDC defines scan_clk on    scan shift of every chain
        flat shift hold reads -190.3 ps at SS                     core_clk only                                    (scripts/scan_shift.py)
C2      a core of about 402 x 199 um holds the placed    moderate the plan states the die of the first full pass   floorplan target check on the
        area at 62%, not 52%; an 8 um bank channel                (439.3 x 220.3 um), 11.9 um bank channels and    placed top
        fails legalization (DPL-0036 on 334 cells); the           the central column for the sequencer, gate       (scripts/check_floorplan.py)
        sequencer does not fit the strip under the                control and the ring master's core side
        trunk gap alone
C3      171 um of free row width against three channels  moderate channels stay at 10 to 12 um; the area west of   the same check (channel widths)
        that may grow by 6 um in all; moving the                  the partitions holds the ring_clk side and room
        partitions west takes partition 3 away from               for repair and hold buffers
        banks 6 and 7
C4      a trial netlist's outline, derived from its own  moderate outlines are fixed numbers in the floorplan      sign-off's goals check at both
        synthesis, is 441.9 x 222.5 um (98,322 um2),              scripts from the RTL freeze on; the top's goal   levels (die_area_um2)
        over a goal of 97,800 um2                                 is 98,000 um2
C5      170 ps of trunk and 40 ps from pin to gate put   low      trunk at most 190 ps to every gate input, top    per-region clock report at every
        the partition gates 40 ps after the top's; the            gate and region tree at most 150 ps, the         corner, judged by ``make signoff``
        partition's gate stands under its pin and its             partition's own 192 ps after its pin             (scripts/clock_report.py)
        tree is 192 ps, and top trees cut to 130 ps
        raise top-to-partition skew to about 90 ps
C6      the global route gives the trunk's rule (M6 and  serious  the global route's pattern names every trunk net the global route's log, which
        M7 at twice the width and spacing) to the trunk           that the tree step makes, the second centre      lists the trunk nets; the clock
        nets by name and routes every other clock net as          driver's and the repeaters' among them           report's trunk hops on the routed
        a signal; the second centre driver's net and the                                                           top
        repeater nets of banks 0 and 7 and the solver
        (99.3, 99.4 and 126.4 um on the placed top) did
        not match, and the solver's 126.4 um has about
        27 to 31 ps of Elmore delay on M4 or M5 at
        minimum width against about 8 ps under the rule
C7      on the placed top after the tree the skew        moderate none in this attempt: the trunk balance and the  clock report on the final top at
        between top and partition flops reads 96.3 ps at          trim judge the trunk spreads and the regions'    SS, TT and FF, judged by ``make
        SS against 100 ps (88.0 ps on the release build           latest registers, not this skew                  signoff``
        at that stage); a register of bank 7 hangs on a
        level-2 buffer 13.5 ps ahead of every other
        bank, and the sequencer's tree lost a level
        (116.3 ps to its earliest register, 144.4 ps
        before), the case of C5
C8      the trim makes an endpoint earlier only by       moderate none in this attempt: the solver's margin rests  clock report on the final top
        stepping the buffers that drive it alone towards          on the drop from placement estimates to the      (insertion at SS against 350 ps
        SLVT; the solver's branch buffer and repeater             routed top                                       and the flow's aim of 340 ps)
        are SLVT already and no pad cell follows its
        gate, so the trim cannot bring the solver (371.6
        ps after the tree, 22.9 ps after the latest
        bank) earlier, and the ungated branch is not
        among its figures
======= ================================================ ======== ================================================ ==================================
