====================================
Registers steered by reset assertion
====================================

Each reset synchroniser asserts its output as soon as its pin falls and releases it on the clock,
and every other flop resets synchronously. Where such an output reaches the next-state logic of a
register that it does not clear, the assertion lands at an arbitrary point of the capturing clock's
cycle, so some bits of the register take the new value and others keep the old one. A two-state
simulation always shows one or the other.

Check
-----

``make own-reset-steer`` reads the RTL into a netlist in which the combinational logic is mapped to
gates and the registers keep their names, with every enable and synchronous reset unmapped into the
register's D input. A reset net is the output of a register with an asynchronous pin, or a reset
port. For each one we follow the gates forward to the register and macro pins it reaches, force it
to its asserted value with every other input unknown, and list each register bit whose next state
is then not a constant. Every macro input it reaches is listed too, because no reset clears a
macro's rows or read register.

The same run checks the fields that carry a register-port access to the core (``req_adr``,
``req_we``, ``req_sel``, ``req_wdat`` in the register port's cfg side). They must have no reset
term, since the core may still perform the access after a cfg reset. A field has a reset term when
one input of its next-state logic, held at a constant, makes the next state a constant.

A register or macro that a mixed update cannot harm can be accepted in the script, with its reason,
and an accepted entry that matches nothing fails the check. The check passes only when all three
lists are empty, and a missing source, a netlist that does not elaborate or a cell it cannot
evaluate fails it. The whole run takes about 55 s, most of it in elaboration.

Result before the repair
------------------------

On the RTL of commit ``0f7d1a8``, before the accepted entries existed, the check fails with 18 registers (268 bits) and 29 macro pins
steered, and all four held fields cleared by the cfg reset::

    summary: 18 registers (268 bits over 19 reset pairs) and 29 macro pins steered, 4 of 4 held
    fields with a reset term, 53 s
    RESET STEER FAIL

=======================  ================================================================  ====
Reset net                Registers not cleared by it                                       Bits
=======================  ================================================================  ====
``u_pipe_rst.rst``       ``u_rob.out`` (data, keep, eov, eoc), ``u_rob.out_valid``         134
``u_pipe_rst.rst``       ``u_cmd_intake.q_abort``, ``fetch_cmd``, ``err_mem_reset``        7
``u_core_rst.rst``       ``u_cfg_regs.read_hold``, ``u_cmd_intake.fetch_cmd``              34
``u_memfifo_rst.rst``    ``u_req_fifo.mem_req_valid``, ``mem_req_addr``, ``mem_req_tag``,  56
                         ``outstanding``, ``u_rsp_fifo.mem_rsp_ready``
``u_core_busy_rst.rst``  ``u_cfg_regs.state``, ``req``, ``cfg_ack``, ``cfg_rdat``          37
=======================  ================================================================  ====

The macro pins are ``ce_in``, ``we_in`` and ``addr_in`` of all eight ROB banks
(``u_pipe_rst.rst``), the request FIFO's read enable and the response FIFO's four write enables
(``u_memfifo_rst.rst``). ``read_hold`` is kept through a core reset on purpose, but its enable drops
with the core reset's assertion, so it can still capture a mixed word while the cfg side copies it.

Result after the repair
-----------------------

The repaired RTL (commit ``549d04b``) steers these registers from the registered copy of each
reset and keeps the held fields without reset (``runs/repairs_1_2.rst``). The check then lists no
register and no held field, and accepts two cases, each printed with its reason:

- ``u_cmd_intake.fetch_cmd`` under ``u_pipe_rst.rst`` and ``u_core_rst.rst``: it is loaded with the
  next command's queue index in every cycle of the reset and read only after it, so a mixed value
  at the first edge is overwritten.
- The 29 macro pins: a ROB row is read only once its written flag, which the same reset clears, is
  set again, a response FIFO row only behind the write pointer, and the request FIFO's read data
  only behind read_pending, both of which the same reset clears.

::

    summary: 0 registers (0 bits over 0 reset pairs) and 0 macro pins steered, 0 of 4 held fields
    with a reset term, 41 s
    RESET STEER PASS

The same script on the RTL of ``0f7d1a8`` still fails, with the 17 registers above that are not
accepted and all four held fields.

Good and bad inputs
-------------------

We ran the check on two scratch copies of the RTL outside the repository. In the first, the
synchroniser asserts on the clock and the four held fields have no reset. It passed with three
reset nets (the ports) and empty lists. In the second, the memory FIFO's synchroniser alone
asserts asynchronously again. It failed with exactly the five registers and five macro pins of
``u_memfifo_rst.rst`` above.

=======================  ==========  =========  ==========  ===================
RTL                      Reset nets  Registers  Macro pins  Held fields cleared
=======================  ==========  =========  ==========  ===================
current                  17          18         29          4
synchronous assertion    3           0          0           0 (PASS)
memory FIFO reset async  5           5          5           0
=======================  ==========  =========  ==========  ===================

Limits
------

- Unknowns propagate pessimistically and every reset is taken alone. A register that the reset
  clears only through reconvergent logic, or only together with another reset that always asserts
  with it, is listed although it is safe. A register reported as cleared is always cleared.
- Only combinational paths are followed. A reset that passes through a macro is not followed, and
  one that reaches an output port without a register is not listed (none does today). A latch, or
  a register whose asynchronous set and reset are both live, fails the check as not handled.
- Reset ports are those of the design description. Another input used as a reset is not a reset
  net to the check.
- The macros are black boxes, so every macro input that a reset reaches is listed, whether or not
  the macro's state is used after that reset.
- The held fields are named in the script. A renamed field fails the check as missing rather than
  being found again. A reset term made of two inputs together is not seen, and a data input that
  alone forces the next state (a sticky bit) would be reported as one.
- Reset recovery and removal timing, and glitches on the reset nets, are left to timing analysis.
