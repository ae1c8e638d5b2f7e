Metal-only changes
==================

Each change is a source patch (``NAME.patch``), the gates that make it on spare cells (``NAME.gates`` for the
base, ``NAME_quad.gates`` for revision ``quad``, ``NAME_e12.gates`` for the derivative of 12 elements) and, where it adds test cases, a testbench patch
(``NAME_tb.patch``) with the runs that it adds (``NAME.bench``). ``make metal-eco ECO=NAME`` applies the patch to a
copy of the source and makes the change on the routed layout of the revision (doc/plan.rst, "Metal-only
changes").

``reset_gates`` is the change of release 1.4, made on the release 1.3 layouts of both revisions. Since release 1.5
the source and the testbench hold it: ``rtl/ctrl_regs.sv`` and ``rtl/dap_projector.sv`` as ``reset_gates.patch``
gives them, ``tb/dap_projector_tests.svh`` as ``reset_gates_tb.patch`` gives it, and ``design.json`` with the run
of ``reset_gates.bench``. Its four files are kept as the record of that change. They apply to the source of the
release 1.3 and 1.4 commits, from which release 1.4 is built, and not to the source of release 1.5.

``ready_gate`` is the attempt on spare cells at design review row P3 (run record 019), which was not delivered. It
applies to the source of release 1.4 alone.

``flush_gate`` is a trial on spare cells that is not delivered. It qualifies the stage on the release 1.5 layouts of
both revisions, whose source takes the synchronized bus reset into ``u_regs``. The change passes ``cmd_flush`` to the
image controller only while the bus reset is inactive, so a ``FLUSH`` that the core raises at the edge at which the
bus reset asserts, and whose response that reset discards, does not take effect. Each revision takes one spare
multiplexer beside ``u_regs``, driven from the buffer that carries the bus reset into ``u_regs``. It applies to the
source of releases 1.5 to 1.8 and qualifies the stage on their layouts, the derivative's included
(``flush_gate_e12.gates``, ``make ECO=flush_gate ECO_REVISION=e12 metal-eco``). Its patch and gates files run at
commit 2df32ad, release 1.8. They do not apply to later sources, whose ``FLUSH`` is answered from an access
state of its own, nor to their layouts.
