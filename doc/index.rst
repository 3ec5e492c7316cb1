nandina-fexp
============

nandina-fexp is the final-exponentiation subsystem of a BLS12-381 signature
and proof verifier, written as ASIC RTL, with its prototype image on an
ECP5 LFE5U-85F. The manuals are best read in this order.

=====================  =======================================================
Manual                 Contents
=====================  =======================================================
Architecture           barrel processor, arithmetic, units, rate, clocks,
                       resources and the changes made after the design review
Microarchitecture      microinstruction format, unit latencies, issue rules,
                       store, ROM map, engine timing and the inverter
Microprogram           the full program, its store map, routines and test
                       programs
Interface              subsystem ports, job and result streams, register map,
                       prototype pins, host protocol and trace format
Parity                 parity groups, checks, error responses, registers
                       and injection
Engine                 sequencer, scoreboard, stores, operand and write-back
                       steering, wrappers
Subsystem              context table, job intake, result read-out and
                       register target
FPGA                   clocks, crossings, resets, pins, floorplan and the
                       place and route report checks of the prototype image
Model                  the Python model, assembler, interpreter, issue model
                       and trace codec
Protocol model         the Murphi model of the host link and the
                       equivalence proofs of the parser and sequencer
Verification           model unit tests, the top-level testbench, the
                       four-state run and line coverage
Design review          failing cases found against the plan and their fixes
=====================  =======================================================
