#!/usr/bin/env python3
"""Release 3.1: map the REVISION and SCRATCH registers onto the spine's spare
cells of the routed release 3.0 top, and write the metal-only edit.

The new logic is the gate list below, written in the spare kinds alone. It
changes 3.0's routed nets rather than copying the changed registers' fan-in
cones: each changed response_data bit keeps its 3.0 D net and ORs the new
term in, response_error's D net is masked by the new hit terms, and the
decode of the two addresses is made once, registered in four spare flops
on clk as the register block registers it, and shared. SCRATCH is held in
spare scan flops too, and every spare flop keeps its clock, scan enable and
chain.

Steps:
  1. read the routed DEF: every cell's place, every net's pins, the spares
     and their groups;
  2. list the gates needed by kind against the free spares, by group and by
     distance from the nets that each gate joins; stop on a shortfall;
  3. give each gate a free spare of its kind, cheapest total distance first,
     then improve by moves and swaps;
  4. stop if any join is longer than REACH_UM;
  5. write the report, the list of used spares and the edit (Tcl for the
     database), each saying that this script made it.
"""
import argparse
import collections
import random
import re
import sys

REACH_UM = 180.0
# 3.0 wiring on these layers (the clock trunk, the H-tree and the straps
# share them) must not change: no net that has any is tapped or cut where
# another net will do
HELD_LAYERS = {"M6", "M7"}
RESTARTS = 24
# random states on which the gate list is checked against the function
FUNCTION_VECTORS = 40000
# hops beyond this cost more in the mapping
HOP_UM = 70.0
# a tap one buffer deeper in a 3.0 tree counts as this much farther
TAP_LEVEL_UM = 40.0

# the release 3.0 cells whose pins the change reads or cuts
APB = "u_spine.u_apb."
REGS = "u_spine.u_regs."


def flop(name):
    return name.replace("[", "\\[").replace("]", "\\]") + "$_DFF_P_"


# existing signals: name -> (instance, pin) whose net is the signal
TAPS = {}
for bit in range(12):
    TAPS["n_addr%d" % bit] = (flop(APB + "hold_addr[%d]" % bit), "QN")   # ~hold_addr[bit]
for bit in range(8):
    TAPS["n_wdata%d" % bit] = (flop(APB + "hold_wdata[%d]" % bit), "QN")  # ~hold_wdata[bit]
TAPS["n_write"] = (flop(APB + "hold_write"), "QN")                      # ~hold_write
TAPS["serve"] = (REGS + "u_gate_response.u_icg", "ENA")                  # request_synced & !acknowledge
TAPS["core_up"] = (flop(REGS + "core_ready"), "D")                       # rst_n, registered into core_ready
TAPS["n_core_up"] = ("_13572_", "A")                                     # ~rst_n, whose inverter drives core_up
# 3.0's own address terms, each checked below against its cell and inputs
TAPS["low_11_10_7_6"] = ("_13616_", "Y")                                 # ~a11 & ~a10 & ~a7 & ~a6
TAPS["low_1_0"] = ("_13281_", "Y")                                       # ~a1 & ~a0
TAP_TERMS = {"low_11_10_7_6": ("AND4", [11, 10, 7, 6]), "low_1_0": ("AND2", [1, 0])}

# response registers whose D net the change cuts: the flop's D pin moves to
# the new signal, and the 3.0 net keeps its driver and feeds the new gate
CUTS = {}
for bit in range(10):
    CUTS["old_data%d" % bit] = ("new_data%d" % bit, flop(REGS + "response_data[%d]" % bit))
CUTS["old_error"] = ("new_error", flop(REGS + "response_error"))

# the new logic: name, kind, {pin: signal}, output signal. Kinds are the
# spare kinds; the output pin is Y, or QN for a flop
# the new logic: name, kind, {pin: signal}, output signal. Kinds are the
# spare kinds; the output pin is Y, or QN for a flop. Gates marked in CORE
# lie on the paths from the APB hold registers and keep to the groups
# beside them
GATES = [
    # decode: hold_addr[11:3] == 9'b0_0110_0000 and hold_addr[1:0] == 0,
    # from 3.0's own terms for bits 11, 10, 7, 6 and for bits 1, 0
    ("dec_o54", "NAND2", {"A": "n_addr5", "B": "n_addr4"}, "o54"),
    ("dec_o3", "NAND2", {"A": "low_11_10_7_6", "B": "n_addr3"}, "o3"),
    ("dec_a98", "NOR2", {"A": "n_addr9", "B": "n_addr8"}, "a9_a8"),
    ("dec_y", "NOR2", {"A": "o54", "B": "o3"}, "low_upper"),
    ("dec_v", "NAND2", {"A": "a9_a8", "B": "low_1_0"}, "n_page"),
    ("dec_page", "INV", {"A": "n_page"}, "page"),
    ("dec_n_common", "NAND2", {"A": "low_upper", "B": "page"}, "n_common"),
    ("dec_n_a2", "BUF", {"A": "n_addr2"}, "n_addr2_b"),
    ("dec_a2", "INV", {"A": "n_addr2_b"}, "addr2"),
    # bit 2 and the direction of each registered term
    ("sel_write", "INV", {"A": "n_write"}, "n_write_pos"),
    ("sel_rev", "NAND2", {"A": "n_addr2_b", "B": "n_write"}, "n_rev_sel"),
    ("sel_scr", "NAND2", {"A": "addr2", "B": "n_write"}, "n_scr_sel"),
    ("sel_w", "NAND2", {"A": "addr2", "B": "n_write_pos"}, "n_w_sel"),
    ("sel_g", "NOR2", {"A": "addr2", "B": "n_write"}, "n_g_sel"),
    # the registered decode: a REVISION read, a SCRATCH read, a SCRATCH
    # write and an access that is granted, each in a spare flop on clk
    ("hit_rev_d", "NOR2", {"A": "n_common", "B": "n_rev_sel"}, "rev_read_d"),
    ("hit_scr_d", "NOR2", {"A": "n_common", "B": "n_scr_sel"}, "scr_read_d"),
    ("hit_w_d", "NOR2", {"A": "n_common", "B": "n_w_sel"}, "scr_write_d"),
    ("hit_g_d", "NOR2", {"A": "n_common", "B": "n_g_sel"}, "granted_d"),
    # the granted flag's flop stands beside the error mask
    ("hit_g_buf", "BUF", {"A": "granted_d"}, "granted_d_b"),
    ("hit_rev", "SDFH", {"D": "rev_read_d"}, "n_rev_hit_read"),
    ("hit_scr", "SDFH", {"D": "scr_read_d"}, "n_scr_read"),
    ("hit_w", "SDFH", {"D": "scr_write_d"}, "n_scr_write"),
    ("hit_g", "SDFH", {"D": "granted_d_b"}, "n_granted"),
]
CORE = {name for name, _, _, _ in GATES}
# the core's reset (rst_n, late in the cycle) joins only at the last gates of
# each path behind the registered decode
GATES += [
    ("hit_rev_up", "NOR2", {"A": "n_rev_hit_read", "B": "n_core_up"}, "rev_read"),
    # a SCRATCH read with the core up, made once for the eight read terms
    ("hit_scr_up", "NOR2", {"A": "n_scr_read", "B": "n_core_up"}, "scr_up"),
    ("hit_scr_buf", "INV", {"A": "scr_up"}, "n_scr_up_b"),
    # error mask: no error for a granted access with the core up:
    # old & ~(rst_n & granted)
    ("err_g", "INV", {"A": "n_granted"}, "granted_hit"),
    ("err_n_old", "INV", {"A": "old_error"}, "n_old_error"),
    ("err_out", "AOI21", {"A1": "core_up", "A2": "granted_hit", "B": "n_old_error"}, "new_error"),
    # SCRATCH load (a write served with the core up) and keep (the core up
    # and no load)
    ("wr_write", "INV", {"A": "n_scr_write"}, "scr_write"),
    ("wr_keep", "AOI21", {"A1": "scr_write", "A2": "serve", "B": "n_core_up"}, "keep"),
    ("wr_n_keep", "INV4", {"A": "keep"}, "n_keep"),
    ("wr_n_write_serve", "NAND2", {"A": "scr_write", "B": "serve"}, "n_write_serve"),
    ("wr_load", "NOR2", {"A": "n_write_serve", "B": "n_core_up"}, "load"),
    ("wr_n_load", "INV4", {"A": "load"}, "n_load"),
    # each drives the four SCRATCH bits of its side
    ("wr_load_west", "BUF4", {"A": "n_load"}, "n_load_west"),
    ("wr_load_east", "BUF4", {"A": "n_load"}, "n_load_east"),
    ("wr_keep_west", "BUF4", {"A": "n_keep"}, "n_keep_west"),
    ("wr_keep_east", "BUF4", {"A": "n_keep"}, "n_keep_east"),
]
CORE_GROUPS = range(2, 9)

# the place of the gates on the APB paths, as group and master: the decode
# beside the hold registers (group 5), its registers in groups 5 and 6, and
# each read term and the error mask beside their cuts, which lie at the read
# multiplexer (x 232 to 277) but for bits 3 and 5, whose D nets are cut at
# the flop (x 205). An AOI21 or AOI22 stands in for a NAND2 or NOR2 with one
# short load only
PLAN = {
    # the decode terms that read a hold register's own output, beside the
    # hold registers (x 188 to 191), with SCRATCH load and keep beside serve
    "dec_o54": (5, "NAND2x1"), "dec_o3": (5, "NAND2x1"), "dec_n_a2": (5, "BUFx2"), "dec_a98": (5, "NOR2x1"),
    "wr_write": (5, "INVx2"), "wr_keep": (5, "AOI21x1"), "wr_n_keep": (5, "INVx4"), "wr_n_write_serve": (5, "AOI22x1"),
    "wr_load": (5, "NOR2x1"), "wr_load_west": (5, "BUFx4"), "rdata5_inv": (5, "INVx2"), "rdata5_or": (5, "OAI21x1"),
    # the rest of the decode, the selects and the west SCRATCH buffer
    "dec_y": (4, "NOR2x1"), "dec_v": (4, "AOI21x1"), "dec_n_common": (4, "AOI22x1"), "dec_page": (4, "INVx2"),
    "dec_a2": (4, "INVx2"), "sel_write": (4, "INVx4"), "sel_rev": (4, "NAND2x1"), "sel_scr": (4, "NAND2x1"),
    "sel_g": (4, "NOR2x1"), "wr_keep_west": (4, "BUFx4"),
    # the registered decode, and the read terms of bits 3, 5 and 9
    "hit_w": (6, "SDFHx1"), "hit_g": (9, "SDFHx1"), "hit_w_d": (6, "AOI21x1"), "hit_g_d": (6, "AOI22x1"), "hit_g_buf": (6, "BUFx2"),
    "hit_rev_d": (6, "NOR2x1"), "hit_scr_d": (6, "NOR2x1"), "sel_w": (6, "NAND2x1"),
    "rdata3_inv": (6, "INVx2"), "rdata3_or": (6, "OAI21x1"), "wr_n_load": (6, "INVx4"),
    "rdata9_inv": (6, "INVx2"), "rdata9_or": (6, "NAND2x1"),
    # the read selects with the core up, and bits 4, 6 and 8
    "hit_rev": (7, "SDFHx1"), "hit_scr": (7, "SDFHx1"), "hit_rev_up": (7, "NOR2x1"), "hit_scr_up": (7, "NOR2x1"),
    "rdata4_inv": (7, "INVx2"), "rdata4_or": (7, "OAI21x1"), "rdata6_inv": (7, "INVx4"), "rdata6_or": (7, "OAI22x1"),
    "rdata8_or": (7, "AOI21x1"), "rdata8_out": (7, "INVx2"), "rdata9_term": (7, "NAND2x1"),
    # bits 0, 1, 2 and 7
    "rdata0_term": (8, "NOR2x1"), "rdata0_rev": (8, "NOR2x1"), "rdata0_or": (8, "NAND2x1"),
    "rdata1_inv": (8, "INVx2"), "rdata1_or": (8, "OAI22x1"), "rdata2_inv": (8, "INVx2"), "rdata2_or": (8, "NAND2x1"),
    "rdata2_term": (8, "AOI21x1"), "rdata7_or": (8, "OAI21x1"), "hit_scr_buf": (8, "INVx4"), "wr_load_east": (8, "BUFx4"),
    # the error mask and the SCRATCH buffer of the east side
    "err_n_old": (7, "NAND2x1"), "err_g": (9, "INVx2"), "err_out": (7, "AOI22x1"), 
    "wr_keep_east": (9, "BUFx4"),
}
GROUP_PLAN = {name: group for name, (group, _) in PLAN.items()}

# gates that share a group: each bit's next-state gate with its flop, and
# each read term with the buffer that drives it to the response register
SAME_GROUP = {}
for bit in range(8):
    SAME_GROUP["scratch%d_next" % bit] = "scratch%d" % bit
PLAN_WEIGHT = 1000.0
# read data: each new term joins the 3.0 net at its cut (see CUTS). A bit
# of SCRATCH joins as old | ((read select & rst_n) & bit), in an OAI21 (or
# an OAI22 with its B inputs joined) on the inverted 3.0 net, bit 0 also
# with REVISION's bit 0, and bits 8 and 9 with REVISION alone
for bit in range(10):
    old, new = "old_data%d" % bit, "new_data%d" % bit
    if bit == 8:
        GATES.append(("rdata%d_or" % bit, "NOR2", {"A": old, "B": "rev_read"}, "n_" + new))
        GATES.append(("rdata%d_out" % bit, "INV", {"A": "n_" + new}, new))
    elif bit == 9:
        GATES.append(("rdata9_inv", "INV", {"A": old}, "n_" + old))
        GATES.append(("rdata9_term", "INV", {"A": "rev_read"}, "n_rev_read"))
        GATES.append(("rdata9_or", "NAND2", {"A": "n_" + old, "B": "n_rev_read"}, new))
    elif bit == 0:
        GATES.append(("rdata0_term", "NOR2", {"A": "n_scr_up_b", "B": "n_scratch0_b"}, "term0"))
        GATES.append(("rdata0_rev", "NOR2", {"A": "rev_read", "B": "term0"}, "n_term0_rev"))
        GATES.append(("rdata0_inv", "INV", {"A": old}, "n_" + old))
        GATES.append(("rdata0_or", "NAND2", {"A": "n_" + old, "B": "n_term0_rev"}, new))
    elif bit == 2:
        # bit 2 ORs in a NAND2, since its group's OAI gates serve bits 1 and 7
        GATES.append(("rdata2_q", "INV", {"A": "n_scratch2_b"}, "scratch2"))
        GATES.append(("rdata2_term", "NAND2", {"A": "scr_up", "B": "scratch2"}, "n_term2"))
        GATES.append(("rdata2_inv", "INV", {"A": old}, "n_" + old))
        GATES.append(("rdata2_or", "NAND2", {"A": "n_" + old, "B": "n_term2"}, new))
    else:
        GATES.append(("rdata%d_inv" % bit, "INV", {"A": old}, "n_" + old))
        GATES.append(("rdata%d_or" % bit, "OAI21",
                      {"A1": "n_scr_up_b", "A2": "n_scratch%d_b" % bit, "B": "n_" + old}, new))

# SCRATCH, each bit a spare flop with its next state beside it, in the
# groups whose OAI22 the read terms leave free: the bits read at groups 5 and
# 7 in the west groups, those read at groups 8 and 9 in the east ones
WEST_BITS = (3, 4, 5, 6)
SCRATCH_GROUPS = {bit: ((2, 3, 4, 5) if bit in WEST_BITS else (9, 10, 11, 12)) for bit in range(8)}
for bit in range(8):
    side = "west" if bit in WEST_BITS else "east"
    GATES.append(("scratch%d" % bit, "SDFH", {"D": "scratch_d%d" % bit}, "n_scratch%d" % bit))
    GATES.append(("scratch%d_next" % bit, "OAI22",
                  {"A1": "n_load_" + side, "A2": "n_wdata%d_b" % bit, "B1": "n_keep_" + side, "B2": "n_scratch%d" % bit},
                  "scratch_d%d" % bit))
    # the bit's way to its read term, and the write data's way from its hold
    # register, each through a buffer of its own, so that neither the flop
    # nor the 3.0 net drives the long wire
    GATES.append(("scratch%d_rbuf" % bit, "BUF", {"A": "n_scratch%d" % bit}, "n_scratch%d_b" % bit))
    GATES.append(("scratch%d_wbuf" % bit, "BUF", {"A": "n_wdata%d" % bit}, "n_wdata%d_b" % bit))
    SAME_GROUP["scratch%d_rbuf" % bit] = "scratch%d" % bit

# weights of the nets in the mapping: the 3.0 read data path has some
# 110 ps to spare at SS and the new select path must stay within the
# crossing's bound, while SCRATCH's own paths have a clock period
WEIGHT = {}
for bit in range(10):
    for signal in ("old_data%d", "n_old_data%d", "new_data%d", "n_new_data%d"):
        WEIGHT[signal % bit] = 8.0
for signal in ("old_error", "n_old_error", "new_error"):
    WEIGHT[signal] = 8.0
for signal in ("core_up", "n_core_up", "scr_up", "n_scr_up_b", "rev_read", "n_rev_read", "serve", "scr_write",
               "keep", "load", "n_write_serve", "n_load", "n_keep", "n_load_west", "n_load_east",
               "n_keep_west", "n_keep_east"):
    WEIGHT[signal] = 6.0

MASTER_PLAN = {name: master for name, (_, master) in PLAN.items()}

# spare masters of each kind, preferred first
KINDS = {
    "INV": ["INVx2", "INVx4", "NAND2x1"],
    "INV4": ["INVx4"],
    "BUF": ["BUFx2"],
    "BUF4": ["BUFx4"],
    "NAND2": ["NAND2x1", "AOI21x1", "AOI22x1"],
    "NOR2": ["NOR2x1", "AOI21x1", "AOI22x1"],
    "AOI21": ["AOI21x1", "AOI22x1"],
    "AOI22": ["AOI22x1"],
    "OAI21": ["OAI21x1", "OAI22x1"],
    "OAI22": ["OAI22x1"],
    "SDFH": ["SDFHx1"],
}
OUTPUT_PIN = {"SDFH": "QN"}
# a gate may take a spare of another master with inputs joined or left on the
# group's tie net: a NAND2 as ~(A1 & A2 | 0) or ~((A1 | 0) & (B1 | 0)), a
# NOR2 as ~(A & A | B), ~(A & A | B & B) or ~((A | B) & (A | B)), and the
# read term's OR as ~((A1 | A2) & (B | B))
PIN_MAP = {
    ("INV", "NAND2x1"): {"A": ["A", "B"]},
    ("AOI21", "AOI22x1"): {"A1": ["A1"], "A2": ["A2"], "B": ["B1", "B2"]},
    ("NAND2", "AOI21x1"): {"A": ["A1"], "B": ["A2"]},
    ("NAND2", "AOI22x1"): {"A": ["A1"], "B": ["A2"]},
    ("NAND2", "OAI22x1"): {"A": ["A1"], "B": ["B1"]},
    ("NOR2", "AOI21x1"): {"A": ["A1", "A2"], "B": ["B"]},
    ("NOR2", "AOI22x1"): {"A": ["A1", "A2"], "B": ["B1", "B2"]},
    ("NOR2", "OAI22x1"): {"A": ["A1", "B1"], "B": ["A2", "B2"]},
    ("OAI21", "OAI22x1"): {"A1": ["A1"], "A2": ["A2"], "B": ["B1", "B2"]},
}


class Shortfall(Exception):
    pass


GATE_FUNCTIONS = {
    "INV": lambda p: 1 - p["A"],
    "INV4": lambda p: 1 - p["A"],
    "BUF": lambda p: p["A"],
    "BUF4": lambda p: p["A"],
    "NAND2": lambda p: 1 - (p["A"] & p["B"]),
    "NOR2": lambda p: 1 - (p["A"] | p["B"]),
    "AOI21": lambda p: 1 - ((p["A1"] & p["A2"]) | p["B"]),
    "AOI22": lambda p: 1 - ((p["A1"] & p["A2"]) | (p["B1"] & p["B2"])),
    "OAI21": lambda p: 1 - ((p["A1"] | p["A2"]) & p["B"]),
    "OAI22": lambda p: 1 - ((p["A1"] | p["A2"]) & (p["B1"] | p["B2"])),
}
REVISION_VALUE = 0x301


def check_function(gates, vectors, seed):
    """The gate list against the register block's new function, on random
    states and every address: the next state of the registered decode, and
    from its present state the next response and SCRATCH value."""
    draw = random.Random(seed)
    problems = []
    for count in range(vectors):
        address = count % 4096 if count < 4096 else draw.randrange(4096)
        if count % 7 == 0:
            address = draw.choice((0x300, 0x304, 0x302, 0x308, 0x700, 0x304 | 0x800))
        write, serve, up = draw.randrange(2), draw.randrange(2), draw.randrange(2)
        wdata, scratch = draw.randrange(256), draw.randrange(256)
        old_data = [draw.randrange(2) for _ in range(10)]
        old_error = draw.randrange(2)
        held = {name: draw.randrange(2) for name in ("rev_read", "scr_read", "scr_write", "granted")}
        value = {"n_addr%d" % k: 1 - (address >> k & 1) for k in range(12)}
        value["low_11_10_7_6"] = int(all(not address >> k & 1 for k in (11, 10, 7, 6)))
        value["low_1_0"] = int(not address & 3)
        value.update(n_write=1 - write, serve=serve, core_up=up, n_core_up=1 - up)
        for k in range(8):
            value["n_wdata%d" % k] = 1 - (wdata >> k & 1)
            value["n_scratch%d" % k] = 1 - (scratch >> k & 1)
        for k in range(10):
            value["old_data%d" % k] = old_data[k]
            value["n_old_data%d" % k] = 1 - old_data[k]
        value["old_error"] = old_error
        value.update(n_rev_hit_read=1 - held["rev_read"], n_scr_read=1 - held["scr_read"],
                     n_scr_write=1 - held["scr_write"], n_granted=1 - held["granted"])
        pending = [gate for gate in gates if gate[1] != "SDFH"]
        while pending:
            ready = [gate for gate in pending if all(signal in value for signal in gate[2].values())]
            if not ready:
                return ["gates with inputs nobody drives: %s" % ", ".join(gate[0] for gate in pending[:5])]
            for name, kind, pins, out in ready:
                value[out] = GATE_FUNCTIONS[kind]({pin: value[signal] for pin, signal in pins.items()})
            pending = [gate for gate in pending if gate not in ready]
        revision = address == 0x300
        hit = address == 0x304
        expected = {"rev_read_d": revision and not write, "scr_read_d": hit and not write,
                    "scr_write_d": hit and write, "granted_d_b": (revision and not write) or hit}
        expected["new_error"] = old_error & (not (up and held["granted"]))
        for k in range(10):
            term = up and ((held["rev_read"] and REVISION_VALUE >> k & 1) or
                           (held["scr_read"] and k < 8 and scratch >> k & 1))
            expected["new_data%d" % k] = old_data[k] | bool(term)
        for k in range(8):
            load = serve and held["scr_write"]
            expected["scratch_d%d" % k] = up and ((wdata if load else scratch) >> k & 1)
        for signal, want in expected.items():
            if value.get(signal) != int(bool(want)):
                problems.append("address %03x write %d serve %d rst_n %d: %s is %s, wanted %d" % (
                    address, write, serve, up, signal, value.get(signal), int(bool(want))))
        if len(problems) > 5:
            break
    return problems


def read_def(path):
    comps, nets, layers = {}, {}, {}
    section, current = None, None
    units = 1000
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS "):
            section = "C"
            continue
        if line.startswith("NETS "):
            section = "N"
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "C":
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                comps[match.group(1)] = (match.group(2), int(match.group(4)) / units, int(match.group(5)) / units)
        elif section == "N":
            if line.startswith("    - "):
                current = line.split()[1]
                nets[current] = []
                layers[current] = set()
            if current is not None:
                layers[current].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", line))
            if current is not None and "ROUTED" not in line and "NEW " not in line:
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line.split(" + ")[0]):
                    if not re.match(r"^-?\d+$", inst):
                        nets[current].append((inst, pin))
            if line.rstrip().endswith(";"):
                current = None
    return comps, nets, layers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of release 3.0")
    parser.add_argument("--report", required=True)
    parser.add_argument("--used", required=True, help="list of used spares to write")
    parser.add_argument("--edit", required=True, help="Tcl edit to write")
    parser.add_argument("--held", required=True, help="list to write of the cut nets that have wiring on the held layers")
    args = parser.parse_args()

    comps, nets, layers = read_def(args.def_path)
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net
    lines = []
    say = lines.append
    failed = []

    # existing signals and cuts
    def driver(net):
        for inst, pin in nets.get(net, []):
            if pin in ("Y", "QN") and inst in comps:
                return inst
        return None

    def is_buffer(inst):
        return inst is not None and comps[inst][0].startswith("BUF")

    def held(net):
        return bool(layers.get(net, set()) & HELD_LAYERS)

    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    signal_net = {}
    tap_nets = {}
    tap_depth = {}
    for signal, pin in TAPS.items():
        if pin not in net_of:
            failed.append("no net on %s/%s for %s" % (pin[0], pin[1], signal))
            continue
        signal_net[signal] = net_of[pin]
        # the net's buffer tree, from the gate that drives it through every
        # buffer; the nets without wiring on the held layers may be tapped
        root = net_of[pin]
        while is_buffer(driver(root)) and pin_net.get((driver(root), "A")):
            root = pin_net[(driver(root), "A")]
        copies, frontier, level = [root], [root], 0
        tap_depth[root] = 0
        while frontier:
            level += 1
            frontier = [pin_net[(inst, "Y")] for net in frontier for inst, p in nets[net]
                        if p == "A" and is_buffer(inst) and (inst, "Y") in pin_net]
            copies += frontier
            for net in frontier:
                tap_depth[net] = level
        tap_nets[signal] = [net for net in copies if not held(net)]
        # a hold register's own output is left to its 3.0 loads where a
        # buffered copy can be tapped instead
        if len(tap_nets[signal]) > 1 and comps[driver(root)][0].startswith("SDF"):
            tap_nets[signal] = [net for net in tap_nets[signal] if net != root]
        if not tap_nets[signal]:
            failed.append("%s: %s and its buffered copies all have wiring on %s" %
                          (signal, net_of[pin], "/".join(sorted(HELD_LAYERS))))
    # each cut moves one pin to the new signal: the input of the buffer that
    # drives the flop's D net where the net before it keeps off the held
    # layers, so that the 3.0 D net stays as it is, and else the flop's D
    cut_pin = {}
    mask_changes = []
    held_cut = []
    for signal, (new, inst) in CUTS.items():
        if (inst, "D") not in net_of:
            failed.append("no net on %s/D for %s" % (inst, signal))
            continue
        net, at = net_of[(inst, "D")], (inst, "D")
        while is_buffer(driver(net)):
            buffer = driver(net)
            before = pin_net.get((buffer, "A"))
            if before is None:
                break
            net, at = before, (buffer, "A")
            if not held(net):
                break
        if held(net):
            net, at = net_of[(inst, "D")], (inst, "D")
            held_cut.append(net)
            mask_changes.append("%s: D net %s of %s is driven by %s with wiring on %s, and no buffer before it "
                                "leaves a net off those layers" % (signal, net, inst, comps[driver(net)][0],
                                                                   "/".join(sorted(layers[net] & HELD_LAYERS))))
        signal_net[signal] = net
        cut_pin[signal] = at
    # where the 3.0 net at a cut is an inverter's output, the inverter's input
    # is that net inverted: the new logic reads it there, and the gate that
    # would invert the cut net is not made
    dropped = []
    for signal in sorted(cut_pin):
        inverter = driver(signal_net[signal])
        if inverter is None or not comps[inverter][0].startswith("INV"):
            continue
        before = pin_net.get((inverter, "A"))
        inverse = "n_" + signal
        makers = [gate for gate in GATES if gate[3] == inverse and gate[1] == "INV"]
        if before is None or held(before) or not makers:
            continue
        signal_net[inverse] = before
        tap_nets[inverse] = [before]
        dropped += makers
    GATES[:] = [gate for gate in GATES if gate not in dropped]
    problems = check_function(GATES, FUNCTION_VECTORS, 7)
    if problems:
        print("\n".join("FAIL the gate list differs from the new function: " + text for text in problems))
        return 1
    # ~rst_n is the input of the inverter whose buffer tree drives core_up
    up_root = signal_net.get("core_up")
    while up_root and is_buffer(driver(up_root)):
        up_root = pin_net[(driver(up_root), "A")]
    inverter = TAPS["n_core_up"][0]
    if driver(up_root) != inverter or not comps[inverter][0].startswith("INV"):
        failed.append("n_core_up: %s is not the inverter that drives core_up's tree (%s)" % (inverter, driver(up_root)))
    # 3.0's address terms must be the gates that the taps name
    for signal, (kind, bits) in TAP_TERMS.items():
        inst = TAPS[signal][0]
        master = comps.get(inst, ("",))[0]
        inputs = sorted(net_of.get((inst, pin), "") for pin in ("A", "B", "C", "D")[:len(bits)])
        wanted = sorted(signal_net.get("n_addr%d" % bit, "?") for bit in bits)
        if not master.startswith(kind) or inputs != wanted:
            failed.append("%s: %s is %s on %s, not %s of hold_addr bits %s" % (signal, inst, master, inputs, kind, bits))
    if failed:
        print("\n".join("FAIL " + text for text in failed))
        return 1

    # where each existing signal can be joined: the pins of its tappable nets,
    # or for a cut, of its net less the pin that moves
    anchor = {}
    for signal in signal_net:
        if signal in cut_pin:
            anchor[signal] = [comps[inst][1:] for inst, pin in nets[signal_net[signal]]
                              if inst in comps and (inst, pin) != cut_pin[signal]]
        else:
            anchor[signal] = [comps[inst][1:] for net in tap_nets[signal] for inst, pin in nets[net] if inst in comps]
    sink = {}  # new signals that end on a moved pin
    for signal, (new, _) in CUTS.items():
        if signal in cut_pin:
            sink.setdefault(new, []).append(comps[cut_pin[signal][0]][1:])

    # the spares: group, kind, free
    spares = collections.defaultdict(list)
    group_centre = {}
    for inst, (master, x, y) in comps.items():
        match = re.match(r"spare_g(\d+)_(\w+?)_\d+$", inst)
        if not match:
            continue
        group = int(match.group(1))
        group_centre.setdefault(group, []).append((x, y))
        base = master.split("_ASAP7")[0]
        outputs = [p for p in ("Y", "QN", "L", "H") if (inst, p) in net_of]
        free = base != "TIELOx1" and not any(len(nets[net_of[(inst, p)]]) > 1 for p in outputs if p != "QN")
        if base == "SDFHx1":
            free = net_of.get((inst, "D"), "").endswith("_tie_lo")
        for kind, masters in KINDS.items():
            if base in masters:
                spares[kind].append((inst, group, base, x, y, free))
    group_centre = {g: (sum(p[0] for p in pts) / len(pts), sum(p[1] for p in pts) / len(pts))
                    for g, pts in group_centre.items()}

    say_cuts = ["# cuts: the 3.0 net that each new term joins, and the pin that moves to the new signal"]
    for signal in sorted(CUTS):
        inst, pin = cut_pin[signal]
        say_cuts.append("%-11s %-10s %s/%s" % (signal, signal_net[signal], inst, pin))
    for gate in dropped:
        say_cuts.append("%-11s %-10s read at the input of the 3.0 inverter %s; %s is not made" % (
            gate[3], signal_net[gate[3]], driver(signal_net[gate[2]["A"]]), gate[0]))
    say_cuts.append("# taps: the 3.0 nets that each read signal may join, off %s" % "/".join(sorted(HELD_LAYERS)))
    for signal in sorted(tap_nets):
        say_cuts.append("%-14s %s" % (signal, " ".join(tap_nets[signal])))
    say_cuts.append("# changed nets with wiring on %s: %d" % ("/".join(sorted(HELD_LAYERS)), len(mask_changes)))
    say_cuts.extend(mask_changes)

    need = collections.Counter(kind for _, kind, _, _ in GATES)
    say("# generated by scripts/eco_revision.py from %s; do not edit" % args.def_path)
    lines.extend(say_cuts)
    say("# release 3.1 spare mapping: gates needed by kind against free spares")
    say("%-6s %6s %6s" % ("kind", "needed", "free"))
    for kind in KINDS:
        free = sum(1 for s in spares[kind] if s[5])
        say("%-6s %6d %6d" % (kind, need[kind], free))
        if need[kind] > free:
            failed.append("%s: %d needed, %d free" % (kind, need[kind], free))
    say("(a NAND2 or NOR2 may take an AOI21 or AOI22, an OAI21 an OAI22: such spares count under each kind)")
    say("free spares by group (x um): " + ", ".join(
        "g%d@%.0f: %d" % (g, group_centre[g][0], len({s[0] for k in spares for s in spares[k] if s[1] == g and s[5]}))
        for g in sorted(group_centre)))

    # distance from each gate's joined existing nets to each group
    def dist(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def join_cost(point, signal, places):
        if signal in anchor:
            return min(dist(point, p) for p in anchor[signal])
        return None

    drivers = {}
    for name, kind, pins, out in GATES:
        drivers[out] = name
    users = collections.defaultdict(list)
    for name, kind, pins, out in GATES:
        for pin, signal in pins.items():
            users[signal].append((name, pin))

    say("")
    say("# nearest group to the existing nets that each gate joins")
    for name, kind, pins, out in GATES:
        fixed = [s for s in list(pins.values()) + [out] if s in anchor or s in sink]
        if not fixed:
            continue
        best = min(group_centre, key=lambda g: sum(min(dist(group_centre[g], p) for p in
                                                    (anchor.get(s) or sink.get(s))) for s in fixed))
        say("%-16s %-5s joins %-40s nearest group g%d" % (name, kind, " ".join(fixed), best))
    if failed:
        say("")
        say("\n".join("SHORTFALL " + text for text in failed))
        open(args.report, "w").write("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 1

    # placement by spares: every gate's place is its spare's place
    place = {}
    spare_of = {}
    taken = set()

    def net_points(signal, skip=None):
        points = []
        if signal in anchor:
            points.append(("anchor", signal))
        if signal in sink:
            points.extend(sink[signal])
        driver = drivers.get(signal)
        if driver and driver != skip and driver in place:
            points.append(place[driver])
        for user, _ in users.get(signal, []):
            if user != skip and user in place:
                points.append(place[user])
        return points

    def signal_cost(signal, point, skip):
        return WEIGHT.get(signal, 1.0) * signal_cost_plain(signal, point, skip)

    def signal_cost_plain(signal, point, skip):
        # the net's half-perimeter over the new pins and the nearest pin of
        # an existing net, plus a square term on the gate's own branch, the
        # distance to the nearest other pin, so that no hop grows long
        others = [p for p in net_points(signal, skip) if p[0] != "anchor"]
        near = [dist(point, p) for p in others]
        cost = 0.0
        if signal in anchor:
            tap = min(dist(point, p) for p in anchor[signal])
            near.append(tap)
            cost += tap
        if others:
            xs = [p[0] for p in others] + [point[0]]
            ys = [p[1] for p in others] + [point[1]]
            cost += (max(xs) - min(xs)) + (max(ys) - min(ys))
        if near:
            hop = min(near)
            cost += hop ** 2 / 40.0 + max(0.0, hop - HOP_UM) ** 2
        return cost

    def gate_cost(gate, point):
        name, kind, pins, out = gate
        cost = sum(signal_cost(s, point, name) for s in list(pins.values()) + [out])
        if name in GROUP_PLAN:
            cost += PLAN_WEIGHT * abs(point[0] - group_centre[GROUP_PLAN[name]][0]) / 34.0
        partners = [SAME_GROUP.get(name)] + [g for g, p in SAME_GROUP.items() if p == name]
        for partner in partners:
            if partner in place and partner != name:
                cost += PLAN_WEIGHT * abs(point[0] - place[partner][0]) / 34.0
        return cost

    def improve():
        for _ in range(20):
            changed = False
            for gate in GATES:
                name, kind = gate[0], gate[1]
                current = gate_cost(gate, place[name])
                for s in spares[kind]:
                    if not s[5] or s[0] == spare_of[name][0] or not allowed(name, s):
                        continue
                    if s[0] in taken:
                        other = next(g for g in GATES if spare_of[g[0]][0] == s[0])
                        if not allowed(other[0], spare_of[name]) or spare_of[name][2] not in KINDS[other[1]]:
                            continue
                        before = current + gate_cost(other, place[other[0]])
                        mine, theirs = spare_of[name], spare_of[other[0]]
                        spare_of[name], spare_of[other[0]] = theirs, mine
                        place[name], place[other[0]] = (theirs[3], theirs[4]), (mine[3], mine[4])
                        after = gate_cost(gate, place[name]) + gate_cost(other, place[other[0]])
                        if after < before - 0.01:
                            changed = True
                            current = gate_cost(gate, place[name])
                        else:
                            spare_of[name], spare_of[other[0]] = mine, theirs
                            place[name], place[other[0]] = (mine[3], mine[4]), (theirs[3], theirs[4])
                    else:
                        cost = gate_cost(gate, (s[3], s[4]))
                        if cost < current - 0.01:
                            taken.discard(spare_of[name][0])
                            taken.add(s[0])
                            spare_of[name] = s
                            place[name] = (s[3], s[4])
                            current = cost
                            changed = True
            if not changed:
                break

    def allowed(name, spare):
        if name in GROUP_PLAN and spare[1] != GROUP_PLAN[name]:
            return False
        if name in MASTER_PLAN:
            return spare[2] == MASTER_PLAN[name]
        match = re.match(r"scratch(\d)(_next)?$", name)
        if match and spare[1] not in SCRATCH_GROUPS[int(match.group(1))]:
            return False
        return name not in CORE or spare[1] in CORE_GROUPS

    def solve(order):
        place.clear()
        spare_of.clear()
        taken.clear()
        for gate in order:
            name, kind = gate[0], gate[1]
            choices = [s for s in spares[kind] if s[5] and s[0] not in taken and allowed(name, s)]
            if not choices:
                raise Shortfall("%s (%s%s): no free spare left%s" % (
                    name, kind, ", " + MASTER_PLAN[name] if name in MASTER_PLAN else "",
                    " in group %d" % GROUP_PLAN[name] if name in GROUP_PLAN else ""))
            best = min(choices, key=lambda s: (gate_cost(gate, (s[3], s[4])), KINDS[kind].index(s[2]), s[0]))
            spare_of[name] = best
            place[name] = (best[3], best[4])
            taken.add(best[0])
        improve()
        return sum(gate_cost(gate, place[gate[0]]) for gate in GATES) / 2

    # most anchored gates first, then seeded shuffles of that order; the
    # cheapest outcome stands
    order = sorted(GATES, key=lambda g: (g[0] not in GROUP_PLAN and g[0] not in MASTER_PLAN,
                                         -sum(1 for s in list(g[2].values()) + [g[3]] if s in anchor or s in sink)))
    shuffle = random.Random(31)
    best_cost, best_spares = None, None
    for attempt in range(RESTARTS):
        try:
            cost = solve(order)
        except Shortfall as error:
            say("")
            say("SHORTFALL " + str(error))
            open(args.report, "w").write("\n".join(lines) + "\n")
            print("\n".join(lines))
            return 1
        if best_cost is None or cost < best_cost - 0.01:
            best_cost, best_spares = cost, dict(spare_of)
        planned = [g for g in order if g[0] in GROUP_PLAN or g[0] in MASTER_PLAN]
        rest = [g for g in order if g[0] not in GROUP_PLAN and g[0] not in MASTER_PLAN]
        shuffle.shuffle(rest)
        order = planned + rest
    spare_of.clear()
    spare_of.update(best_spares)
    place.clear()
    place.update({name: (spare[3], spare[4]) for name, spare in spare_of.items()})
    say("")
    say("placement cost %.1f, best of %d orders" % (best_cost, RESTARTS))

    # joins: the distance from each gate to the nearest other pin of each net
    # that it joins, which is where its branch of the net starts; and the
    # half-perimeter of each new net
    say("")
    say("# gates given spares: gate, kind, spare, group, place, longest join (um) and to what")
    longest = 0.0
    for gate in GATES:
        name, kind, pins, out = gate
        spare = spare_of[name]
        worst, what = 0.0, ""
        for signal in list(pins.values()) + [out]:
            candidates = [p for p in net_points(signal, name) if p[0] != "anchor"]
            if signal in anchor:
                candidates += anchor[signal]
            if not candidates:
                continue
            d = min(dist(place[name], p) for p in candidates)
            if d > worst:
                worst, what = d, signal_net.get(signal, signal)
        longest = max(longest, worst)
        say("%-16s %-5s %-22s g%-2d (%6.1f,%6.1f) %6.1f %s" % (name, kind, spare[0], spare[1], spare[3], spare[4],
                                                              worst, what))
        if worst > REACH_UM:
            failed.append("%s on %s joins %s %.1f um away, beyond the reach of %.0f um" %
                          (name, spare[0], what, worst, REACH_UM))
    say("")
    say("# new and cut nets: pins and half-perimeter (um) over the new gates and the 3.0 pins they join")
    for signal in sorted({out for _, _, _, out in GATES} | set(signal_net)):
        points = [p for p in net_points(signal) if p[0] != "anchor"]
        if signal in anchor:
            points += anchor[signal]
        if len(points) < 2:
            continue
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        say("%-16s %-14s %3d pins %6.1f" % (signal, signal_net.get(signal, "new"), len(points),
                                           max(xs) - min(xs) + max(ys) - min(ys)))
    by_kind = collections.Counter(spare_of[g[0]][2] for g in GATES)
    by_group = collections.Counter(spare_of[g[0]][1] for g in GATES)
    say("")
    say("used by master: " + ", ".join("%s %d" % (k, v) for k, v in sorted(by_kind.items())))
    say("used by group: " + ", ".join("g%d %d" % (g, by_group[g]) for g in sorted(by_group)))
    say("groups used: %d of %d; longest join %.1f um (reach %.0f um)" % (len(by_group), len(group_centre),
                                                                          longest, REACH_UM))
    if failed:
        say("")
        say("\n".join("FAIL " + text for text in failed))
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        return 1

    # the cut nets that keep wiring on the held layers
    with open(args.held, "w") as out:
        out.write("# generated by scripts/eco_revision.py: 3.0 nets that release 3.1 cuts and that have wiring on %s\n"
                  % "/".join(sorted(HELD_LAYERS)))
        for net in sorted(held_cut):
            out.write(net + "\n")

    # the list of used spares
    with open(args.used, "w") as out:
        out.write("# generated by scripts/eco_revision.py: spares used by release 3.1\n")
        out.write("# spare master group function\n")
        for gate in GATES:
            spare = spare_of[gate[0]]
            out.write("%s %s g%d %s\n" % (spare[0], spare[2], spare[1], gate[0]))

    # the edit
    new_signals = sorted({out for _, kind, _, out in GATES if kind != "SDFH"} | {new for new, _ in CUTS.values()})
    with open(args.edit, "w") as out:
        out.write("# generated by scripts/eco_revision.py from the routed top of release 3.0; do not edit.\n")
        out.write("# Release 3.1: REVISION and SCRATCH from the spine's spare cells, a metal-only change.\n")
        out.write("# Sourced with the routed database loaded; sets eco_nets and eco_added for the ECO stage.\n")
        out.write("set block [ord::get_db_block]\n")
        out.write("set eco_nets {}\nset eco_added {}\nset eco_used {}\n")
        out.write("proc eco_inst {name} {\n  set inst [[ord::get_db_block] findInst $name]\n"
                  "  if {$inst eq \"NULL\"} { utl::error FLW 981 \"no cell $name\" }\n  return $inst\n}\n")
        out.write("proc eco_net {name} {\n  set net [[ord::get_db_block] findNet $name]\n"
                  "  if {$net eq \"NULL\"} { utl::error FLW 982 \"no net $name\" }\n  return $net\n}\n")
        out.write("proc eco_join {inst pin net} {\n  set iterm [[eco_inst $inst] findITerm $pin]\n"
                  "  if {$iterm eq \"NULL\"} { utl::error FLW 983 \"no pin $inst/$pin\" }\n"
                  "  set old [$iterm getNet]\n  if {$old ne \"NULL\"} { lappend ::eco_nets $old }\n"
                  "  # a group's tie net is dont_touch; it stays so once the spare has left it\n"
                  "  set held [expr {$old ne \"NULL\" && [$old isDoNotTouch]}]\n"
                  "  if {$held} { $old setDoNotTouch 0 }\n"
                  "  $iterm disconnect\n  $iterm connect $net\n"
                  "  if {$held} { $old setDoNotTouch 1 }\n  lappend ::eco_nets $net\n}\n")
        out.write("# new nets\n")
        for signal in new_signals:
            out.write("set net(%s) [odb::dbNet_create $block eco_rev_%s]\n" % (signal, signal))
            out.write("$net(%s) setSigType SIGNAL\n" % signal)
        out.write("# 3.0 nets that the new logic cuts; each cut pin moves to its new signal\n")
        for signal in sorted(CUTS):
            out.write("set net(%s) [eco_net {%s}]\n" % (signal, signal_net[signal]))
            inst, pin = cut_pin[signal]
            out.write("eco_join {%s} %s $net(%s)\n" % (inst, pin, CUTS[signal][0]))
        out.write("# SCRATCH's flops keep their scan chains: each bit is its flop's QN net\n")
        for name, kind, pins, sig in GATES:
            if kind == "SDFH":
                spare = spare_of[name][0]
                out.write("set net(%s) [[[eco_inst %s] findITerm QN] getNet]\n" % (sig, spare))
                out.write("if {$net(%s) eq \"NULL\"} { utl::error FLW 984 \"%s/QN is not on a scan chain\" }\n"
                          % (sig, spare))
        out.write("# each gate on its spare; dont_touch is cleared on used spares alone\n")
        for gate in GATES:
            name, kind, pins, sig = gate
            spare = spare_of[name][0]
            out.write("# %s\n" % name)
            out.write("[eco_inst %s] setDoNotTouch 0\nlappend eco_used %s\n" % (spare, spare))
            for pin, signal in sorted(pins.items()):
                # a 3.0 signal is joined at its copy nearest to the spare
                if signal in tap_nets:
                    # the nearest copy, each buffer level counting as TAP_LEVEL_UM
                    net = min(tap_nets[signal], key=lambda n: (min(
                        dist(place[name], comps[i][1:]) for i, _ in nets[n] if i in comps) +
                        TAP_LEVEL_UM * tap_depth.get(n, 0), n))
                    target = "[eco_net {%s}]" % net
                else:
                    target = "$net(%s)" % signal
                for spare_pin in PIN_MAP.get((kind, spare_of[name][2]), {}).get(pin, [pin]):
                    out.write("eco_join %s %s %s\n" % (spare, spare_pin, target))
            if kind != "SDFH":
                out.write("eco_join %s %s $net(%s)\n" % (spare, OUTPUT_PIN.get(kind, "Y"), sig))
        out.write("set eco_nets [lsort -unique $eco_nets]\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
