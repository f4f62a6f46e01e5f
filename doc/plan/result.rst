Result stream
~~~~~~~~~~~~~

``rld_result`` passes the solver's results to the ``res_*`` port of the
chip. A two-entry FIFO takes the results from the solver, and an output
register drives the port. Every output comes straight from a flop, and
every result leaves exactly once and in order under any ``res_ready``
pattern.

Ports
^^^^^

=============== ===== ========= ============================================
port            width direction meaning
=============== ===== ========= ============================================
``in_valid``    1     in        the solver offers a result
``in_data``     48    in        {count, com, rld}
``in_first``    1     in        first pixel of a frame
``in_line_end`` 1     in        last pixel of a line
``in_ready``    1     out       the FIFO has room, from a flop
``res_valid``   1     out       a result is on the port
``res_data``    48    out       {count[47:32], com[31:16], rld[15:0]}
``res_frame``   1     out       first result of a frame
``res_line``    1     out       last result of a line
``res_ready``   1     in        the receiver takes the result
``busy``        1     out       the FIFO or the output register holds a
                                result
=============== ===== ========= ============================================

Operation
^^^^^^^^^

A result is written into the FIFO in every cycle where ``in_valid`` and
``in_ready`` are both high. ``in_ready`` is registered and shows whether the
FIFO has a free entry after the cycle's write and read, so it is low in the
first cycle after reset and whenever both entries are taken.

The output register loads the oldest FIFO entry only while ``res_valid`` is
low. A transfer on the port is a cycle with ``res_valid`` and ``res_ready``
high. ``res_valid`` is then low for one cycle, during which the next result
is loaded. The port therefore carries at most one result every two cycles,
four times the solver's rate.

The next ``res_valid`` is the load condition (from flops only) or
``res_valid`` held while ``res_ready`` is low. ``res_ready`` reaches nothing
else, so its late arrival (input delay of 65% of the period) only has to
pass one gate into the ``res_valid`` flop. When the receiver holds
``res_ready`` low, the FIFO fills, ``in_ready`` falls and the solver holds
its result register and pipeline until the stream moves again.
