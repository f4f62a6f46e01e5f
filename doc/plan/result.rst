Result stream
~~~~~~~~~~~~~

``rld_result`` passes the solver's results to the ``res_*`` port of the
chip through one output register. The solver's own queue holds every
result in flight, so no further buffer is needed here. Every output comes
straight from a flop, and every result leaves exactly once and in order
under any ``res_ready`` pattern.

Ports
^^^^^

=============== ===== ========= ============================================
port            width direction meaning
=============== ===== ========= ============================================
``in_valid``    1     in        the solver offers a result
``in_data``     48    in        {count, com, rld}
``in_first``    1     in        first pixel of a frame
``in_line_end`` 1     in        last pixel of a line
``in_ready``    1     out       the output register is empty, the inverse
                                 of ``res_valid``
``res_valid``   1     out       a result is on the port
``res_data``    48    out       {count[47:32], com[31:16], rld[15:0]}
``res_frame``   1     out       first result of a frame
``res_line``    1     out       last result of a line
``res_ready``   1     in        the receiver takes the result
``busy``        1     out       the output register holds a result
=============== ===== ========= ============================================

Operation
^^^^^^^^^

The output register loads the solver's result only while ``res_valid`` is
low, and the load is the transfer on the ``in_*`` side. A transfer on the
port is a cycle with ``res_valid`` and ``res_ready`` high. ``res_valid`` is
then low for one cycle, during which the next result is loaded. The port
therefore carries at most one result every two cycles, four times the
solver's rate.

The next ``res_valid`` is the load condition (from flops only) or
``res_valid`` held while ``res_ready`` is low. ``res_ready`` reaches nothing
else, so its late arrival (input delay of 65% of the period) only has to
pass one gate into the ``res_valid`` flop. When the receiver holds
``res_ready`` low, the solver's queue fills and the solver stops taking
pixels until the stream moves again. ``res_frame`` and ``res_line`` are
reset, and ``res_data`` is not, so ``res_data`` is undefined until the
first result.
