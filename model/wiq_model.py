# Whirligig-IQ reference model

import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def read_package(path=ROOT / "rtl" / "wiq_pkg.sv"):
    values = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", Path(path).read_text()):
        values[name] = int(value)
    return values


PACKAGE = read_package()
ENTRIES = PACKAGE["ENTRIES"]
BANKS = PACKAGE.get("BANKS", 8)
GROUPS = PACKAGE.get("GROUPS", 16)
TAG_BITS = PACKAGE.get("TAG_BITS", 10)
WAKE_BUSES = PACKAGE.get("WAKE_BUSES", 12)
ROW_HOLD_CYCLES = PACKAGE.get("ROW_HOLD_CYCLES", 8)
ROW_BANKS = range(BANKS // 2, BANKS)

# Group counts are 3 bits wide.
COUNT_WRAP = 8

# Clock plan in picoseconds. The distance between a clk edge and a reg_clk
# edge moves in steps of 8 ps (the GCD of the two periods) and starts at
# 1412 ps, so the clocks never share an edge and come no closer than 4 ps.
# The clk period is taken from WIQ_CLK_PERIOD_PS, 1176 ps when it is unset.
CLK_PERIOD_SETTING = os.environ.get("WIQ_CLK_PERIOD_PS", "1176")
CLK_PERIOD_PS = int(CLK_PERIOD_SETTING) if CLK_PERIOD_SETTING.isdigit() else 0
CLK_FIRST_EDGE_PS = CLK_PERIOD_PS // 2
REG_PERIOD_PS = 4000
REG_FIRST_EDGE_PS = 2000


def closest_edges_ps(clk_period):
    """Least distance between a clk edge and a reg_clk edge, over all edges."""
    step = math.gcd(clk_period, REG_PERIOD_PS)
    offset = (clk_period // 2 - REG_FIRST_EDGE_PS) % step
    return min(offset, step - offset)


# Refuse an odd clk period, because the bench toggles clk every half period
# at 1 ps resolution and an odd period would drift. Refuse a period whose
# edges can meet those of reg_clk, because the model cannot order them.
if CLK_PERIOD_PS <= 0 or CLK_PERIOD_PS % 2:
    sys.exit(f"WIQ_CLK_PERIOD_PS={CLK_PERIOD_SETTING!r}: the clk period must be a positive even number of ps")
if closest_edges_ps(CLK_PERIOD_PS) == 0:
    sys.exit(f"WIQ_CLK_PERIOD_PS={CLK_PERIOD_SETTING!r}: clk edges would coincide with reg_clk edges "
             f"(period {REG_PERIOD_PS} ps, first edge at {REG_FIRST_EDGE_PS} ps)")

# Register map
ADDR_ID = 0x00
ADDR_SNAPSHOT = 0x01
ADDR_LIMIT = 0x08
ADDR_SNAP_OCC_LO = 0x10
ADDR_SNAP_OCC_HI = 0x11
ADDR_SNAP_HELD_LO = 0x12
ADDR_SNAP_HELD_HI = 0x13
ADDR_SNAP_GROUPS = 0x14
ADDR_SNAP_DROPPED = 0x15
ADDR_SNAP_AGE = 0x18
SNAPSHOT_ADDRS = [0x10, 0x11, 0x12, 0x13, 0x14, 0x15, 0x18, 0x19, 0x1A, 0x1B]
ID_VALUE = ENTRIES | BANKS << 8 | GROUPS << 16 | WAKE_BUSES << 24
WORD_MASK = 0xFFFFFFFF


def age_index(i, j):
    return (GROUPS - 1) * i - i * (i - 1) // 2 + (j - i - 1)


def is_older(age, i, j):
    if i == j:
        return False
    if i < j:
        return bool(age >> age_index(i, j) & 1)
    return not (age >> age_index(j, i) & 1)


def oldest(age, groups):
    groups = list(groups)
    best = groups[0]
    for group in groups[1:]:
        if is_older(age, group, best):
            best = group
    return best


def clock_edges(end_ps):
    """Rising edges of clk and reg_clk in time order, up to end_ps."""
    clk_index, reg_index = 0, 0
    while True:
        clk_time = CLK_FIRST_EDGE_PS + clk_index * CLK_PERIOD_PS
        reg_time = REG_FIRST_EDGE_PS + reg_index * REG_PERIOD_PS
        if min(clk_time, reg_time) > end_ps:
            return
        assert clk_time != reg_time
        if clk_time < reg_time:
            yield "clk", clk_index, clk_time
            clk_index += 1
        else:
            yield "reg", reg_index, reg_time
            reg_index += 1


class Op:
    __slots__ = ("src", "ready", "dst", "payload", "op_class", "group")

    def __init__(self, src, ready, dst, payload, op_class, group=0):
        self.src = list(src)
        self.ready = list(ready)
        self.dst = dst
        self.payload = payload
        self.op_class = op_class
        self.group = group

    def copy(self):
        return Op(self.src, self.ready, self.dst, self.payload, self.op_class, self.group)

    def wake(self, tags):
        for k in range(2):
            if self.src[k] in tags:
                self.ready[k] = True

    def is_ready(self):
        return self.ready[0] and self.ready[1]


class ClkInputs:
    def __init__(self):
        self.ops = [None] * BANKS
        self.wake_valid = [False] * WAKE_BUSES
        self.wake_tag = [0] * WAKE_BUSES
        self.rst_n = True
        self.pwr_vec_iso = False

    def broadcast(self):
        return {tag for valid, tag in zip(self.wake_valid, self.wake_tag) if valid}


class RegInputs:
    def __init__(self, reg_rst_n=True, req=False, write=False, addr=0, wdata=0):
        self.reg_rst_n = reg_rst_n
        self.req = req
        self.write = write
        self.addr = addr
        self.wdata = wdata


class ClkOutputs:
    def __init__(self):
        self.iss_valid = [False] * BANKS
        self.iss_dst = [0] * BANKS
        self.iss_payload = [0] * BANKS
        self.iss_class = [0] * BANKS
        self.cred_return = [False] * BANKS
        self.cred_hold = False
        self.cred_vec_hold = False


class RegOutputs:
    def __init__(self, ack, rdata, rdata_mask):
        self.ack = ack
        self.rdata = rdata
        self.rdata_mask = rdata_mask


class CoreReset:
    def __init__(self, scan_mode=False):
        self.scan_mode = scan_mode
        self.sync = [0, 0]
        self.active_before = True

    def active(self, rst_n):
        # In scan mode the internal reset follows rst_n with no synchronizer.
        if self.scan_mode:
            return not rst_n
        return not self.sync[1]

    def clock(self, rst_n):
        self.active_before = self.active(rst_n)
        self.sync = [int(rst_n), self.sync[0]]


class GroupAllocator:
    def __init__(self):
        self.reset()

    def reset(self):
        self.free = (1 << GROUPS) - 1
        self.is_open = False
        self.open_group = 0
        self.open_cycles = 0
        self.age = 0

    def free_count(self):
        return bin(self.free).count("1")

    def lowest_free(self):
        for group in range(GROUPS):
            if self.free >> group & 1:
                return group
        raise RuntimeError("dispatch group needed with no free group")

    def make_youngest(self, group):
        for other in range(GROUPS):
            if other < group:
                self.age |= 1 << age_index(other, group)
            elif other > group:
                self.age &= ~(1 << age_index(group, other))

    def stamp(self):
        """Group of the kept ops of this cycle, and the state after the edge."""
        if self.is_open:
            group = self.open_group
            cycles = self.open_cycles + 1
        else:
            group = self.lowest_free()
            cycles = 1
        return group, cycles


class GroupCounts:
    def __init__(self):
        self.reset()

    def reset(self):
        self.count = [[0] * GROUPS for _ in range(BANKS)]

    def visible(self, bank, row_off):
        if row_off and bank in ROW_BANKS:
            return [0] * GROUPS
        return self.count[bank]

    def occupancy(self, bank, row_off):
        return sum(self.visible(bank, row_off))

    def group_empty(self, group, row_off):
        return all(self.visible(bank, row_off)[group] == 0 for bank in range(BANKS))


class Credits:
    def __init__(self):
        self.reset()

    def reset(self):
        self.limit = [ENTRIES] * BANKS
        self.withheld = [0] * BANKS
        self.returning = [False] * BANKS

    def next_state(self, issued, dropped):
        withheld = list(self.withheld)
        returning = [False] * BANKS
        for bank in range(BANKS):
            target = ENTRIES - self.limit[bank]
            if issued[bank]:
                if withheld[bank] < target:
                    withheld[bank] += 1
                else:
                    returning[bank] = True
            elif dropped[bank]:
                returning[bank] = True
            elif withheld[bank] > target:
                withheld[bank] -= 1
                returning[bank] = True
        return withheld, returning


class Tile:
    def __init__(self, bank, scan_mode=False):
        self.bank = bank
        self.scan_mode = scan_mode
        self.valid = [False] * ENTRIES
        self.data = [None] * ENTRIES
        self.alloc = 0
        self.grant = None
        self.issue = None
        self.age_copy = 0
        self.rst_q = True

    def report(self):
        return self.grant

    def occupied(self):
        return sum(self.valid)

    def clock(self, write, wake, age_upper, rst):
        """One edge of the tile clock. write is the dispatch register's op or None."""
        # take rst directly in scan mode, else through the reset register
        in_reset = rst if self.scan_mode else self.rst_q
        if in_reset:
            self.valid = [False] * ENTRIES
            self.alloc = 0
            self.grant = None
            self.issue = None
            self.age_copy = age_upper
            self.rst_q = rst
            return

        # select from the ready entries
        candidates = [i for i in range(ENTRIES) if self.valid[i] and self.data[i].is_ready()]
        grant = None
        if candidates:
            group = oldest(self.age_copy, {self.data[i].group for i in candidates})
            grant = (min(i for i in candidates if self.data[i].group == group), group)

        # read out the previous grant
        self.issue = self.data[self.grant[0]] if self.grant is not None else None

        # wake, free and write
        free_now = [not valid for valid in self.valid]
        for i in range(ENTRIES):
            if self.valid[i]:
                self.data[i].wake(wake)
        if grant is not None:
            self.valid[grant[0]] = False
        if write is not None:
            assert free_now[self.alloc], f"bank {self.bank}: write into busy entry {self.alloc}"
            op = write.copy()
            op.wake(wake)
            self.valid[self.alloc] = True
            self.data[self.alloc] = op

        # choose the next entry to write
        written = self.alloc if write is not None else None
        self.alloc = next((i for i in range(ENTRIES) if free_now[i] and i != written), 0)
        self.grant = grant
        self.age_copy = age_upper
        self.rst_q = rst


class VectorRow:
    def __init__(self):
        self.iso_sync = [0, 0]
        self.hold_count = ROW_HOLD_CYCLES

    def iso(self):
        return bool(self.iso_sync[1])

    def row_off(self):
        return self.iso() or self.hold_count > 0

    def clock(self, pwr_vec_iso, core_reset):
        if core_reset or self.iso():
            self.hold_count = ROW_HOLD_CYCLES
        elif self.hold_count:
            self.hold_count -= 1
        self.iso_sync = [int(pwr_vec_iso), self.iso_sync[0]]


class RegisterPort:
    def __init__(self, scan_mode=False):
        self.scan_mode = scan_mode
        # register clock side
        self.port_sync = [0, 0]
        self.req_q = 0
        self.command = (False, 0, 0)
        self.ack_sync = [0, 0]
        self.ack = 0
        self.rdata = 0
        self.rdata_mask = 0
        # clk side
        self.req_sync = [0, 0]
        self.req_seen = 0
        self.hold = 0
        self.hold_mask = 0

    def port_reset(self):
        return not self.port_sync[1]

    def outputs(self):
        return RegOutputs(bool(self.ack), self.rdata, self.rdata_mask if self.ack else 0)

    def reg_clock(self, inputs):
        in_reset = not inputs.reg_rst_n if self.scan_mode else self.port_reset()
        if not self.req_q:
            self.command = (inputs.write, inputs.addr, inputs.wdata)
        if not in_reset and self.ack_sync[1] and not self.ack:
            self.rdata = self.hold
            self.rdata_mask = self.hold_mask
        self.req_q = 0 if in_reset else int(inputs.req)
        self.ack = 0 if in_reset else self.ack_sync[1]
        self.ack_sync = [self.req_seen, self.ack_sync[0]]
        self.port_sync = [int(inputs.reg_rst_n), self.port_sync[0]]

    def perform_now(self):
        return self.req_sync[1] and not self.req_seen

    def clk_clock(self, core_reset):
        # A request performed before the core reset keeps its acknowledge
        # level through the reset while it is still up, so it is not
        # performed again.
        self.req_seen = self.req_seen & self.req_sync[1] if core_reset else self.req_sync[1]
        self.req_sync = [self.req_q, self.req_sync[0]]


class Snapshot:
    def __init__(self):
        self.reset()

    def reset(self):
        self.words = {addr: (0, WORD_MASK) for addr in SNAPSHOT_ADDRS}

    def capture(self, occupancy, withheld, groups, dropped):
        words = {}
        words[ADDR_SNAP_OCC_LO] = sum((occupancy[b] & 0x3F) << 8 * b for b in range(4))
        words[ADDR_SNAP_OCC_HI] = sum((occupancy[b + 4] & 0x3F) << 8 * b for b in range(4))
        words[ADDR_SNAP_HELD_LO] = sum((withheld[b] & 0xFF) << 8 * b for b in range(4))
        words[ADDR_SNAP_HELD_HI] = sum((withheld[b + 4] & 0xFF) << 8 * b for b in range(4))
        words[ADDR_SNAP_GROUPS] = groups.free | groups.open_group << 16 | int(groups.is_open) << 20
        words[ADDR_SNAP_DROPPED] = dropped & 0xFFFF
        for k in range(4):
            words[ADDR_SNAP_AGE + k] = groups.age >> 32 * k & WORD_MASK
        self.words = {addr: (value, WORD_MASK) for addr, value in words.items()}

        # Leave the open-group field unchecked while no group is open.
        if not groups.is_open:
            self.words[ADDR_SNAP_GROUPS] = (words[ADDR_SNAP_GROUPS], WORD_MASK & ~(0xF << 16))


class EdgeReport:
    def __init__(self):
        self.outcome = [None] * BANKS
        self.group = None
        self.lost = [0] * BANKS
        self.performed = None


class WiqModel:
    def __init__(self, scan_mode=False):
        self.scan_mode = scan_mode
        self.reset = CoreReset(scan_mode)
        self.groups = GroupAllocator()
        self.counts = GroupCounts()
        self.credits = Credits()
        self.row = VectorRow()
        self.port = RegisterPort(scan_mode)
        self.snapshot = Snapshot()
        self.tiles = [Tile(bank, scan_mode) for bank in range(BANKS)]
        self.dispatch = [None] * BANKS
        self.dropped = 0
        self.cred_hold_before = True

    # cycle state
    def row_off(self):
        return self.row.row_off()

    def cred_hold(self):
        return self.reset.active_before or self.groups.free_count() < 2

    def clamp(self, pwr_vec_iso):
        if self.scan_mode:
            return bool(pwr_vec_iso)
        return bool(pwr_vec_iso) or self.row_off()

    def clk_outputs(self, pwr_vec_iso):
        out = ClkOutputs()
        clamp = self.clamp(pwr_vec_iso)
        for bank, tile in enumerate(self.tiles):
            clamped = clamp and bank in ROW_BANKS
            issue = None if clamped else tile.issue
            if issue is not None:
                out.iss_valid[bank] = True
                out.iss_dst[bank] = issue.dst
                out.iss_payload[bank] = issue.payload
                out.iss_class[bank] = issue.op_class
        out.cred_return = list(self.credits.returning)
        out.cred_hold = self.cred_hold()
        out.cred_vec_hold = self.row_off()
        return out

    def reg_outputs(self):
        return self.port.outputs()

    def read_register(self, addr):
        if addr == ADDR_ID:
            return ID_VALUE, WORD_MASK
        if ADDR_LIMIT <= addr < ADDR_LIMIT + BANKS:
            return self.credits.limit[addr - ADDR_LIMIT], WORD_MASK
        if addr in self.snapshot.words:
            return self.snapshot.words[addr]
        return 0, WORD_MASK

    # clk edge
    def clk_edge(self, inputs):
        report = EdgeReport()
        core_reset = self.reset.active(inputs.rst_n)
        row_off = self.row_off()
        clamp = self.clamp(inputs.pwr_vec_iso)
        wake = inputs.broadcast()

        # accept, drop or ignore the ops
        kept = [None] * BANKS
        dropped = [False] * BANKS
        for bank, op in enumerate(inputs.ops):
            if op is None:
                continue
            if self.cred_hold_before or core_reset or self.reset.active_before:
                report.outcome[bank] = "ignored"
            elif bank in ROW_BANKS and row_off:
                report.outcome[bank] = "dropped"
                dropped[bank] = True
            else:
                report.outcome[bank] = "kept"
                kept[bank] = op

        # pass the issue reports through the clamps
        reports = []
        for bank, tile in enumerate(self.tiles):
            grant = tile.report()
            if grant is not None and not (clamp and bank in ROW_BANKS):
                reports.append((bank, grant[1]))
        issued = [False] * BANKS
        for bank, _ in reports:
            issued[bank] = True

        # Stop on a report and a drop for one bank in one cycle. The clamp
        # keeps them apart outside scan mode, and the credit rule for the
        # pair is not defined.
        for bank in range(BANKS):
            if issued[bank] and dropped[bank]:
                raise RuntimeError(f"bank {bank}: issue report and dropped op in one cycle")

        cred_hold_now = self.cred_hold()
        age_now = self.groups.age
        dispatch_now = self.dispatch

        if core_reset:
            self.groups.reset()
            self.counts.reset()
            self.credits.reset()
            self.snapshot.reset()
            self.dispatch = [None] * BANKS
            self.dropped = 0
        else:
            credits = self.credits.next_state(issued, dropped)
            self._register_access(report, row_off)
            self._update_groups(kept, report, row_off)
            self._update_counts(kept, report, reports, row_off)
            self.credits.withheld, self.credits.returning = credits
            self.dispatch = [None] * BANKS
            for bank, op in enumerate(kept):
                if op is not None:
                    staged = op.copy()
                    staged.group = report.group
                    staged.wake(wake)
                    self.dispatch[bank] = staged
            self.dropped = (self.dropped + sum(dropped)) & 0xFFFF

        # Clock the tiles on the core clock or the row clock. Scan mode keeps
        # the row clock running and resets the row on the internal reset alone.
        iso = self.row.iso()
        for bank, tile in enumerate(self.tiles):
            rst = core_reset
            if bank in ROW_BANKS and not self.scan_mode:
                if iso:
                    continue
                rst = core_reset or row_off
            tile.clock(dispatch_now[bank], wake, age_now, rst)

        # step the synchronizers and the row control
        self.port.clk_clock(core_reset)
        self.row.clock(inputs.pwr_vec_iso, core_reset)
        self.cred_hold_before = cred_hold_now
        self.reset.clock(inputs.rst_n)
        return report

    def _register_access(self, report, row_off):
        if not self.port.perform_now():
            return
        write, addr, wdata = self.port.command
        report.performed = (write, addr, wdata)
        if not write:
            self.port.hold, self.port.hold_mask = self.read_register(addr)
            return
        self.port.hold_mask = 0
        if addr == ADDR_SNAPSHOT:
            occupancy = [self.counts.occupancy(b, row_off) for b in range(BANKS)]
            self.snapshot.capture(occupancy, self.credits.withheld, self.groups, self.dropped)
        elif ADDR_LIMIT <= addr < ADDR_LIMIT + BANKS:
            self.credits.limit[addr - ADDR_LIMIT] = min(wdata & 0x3F, ENTRIES)

    def _update_groups(self, kept, report, row_off):
        groups = self.groups
        freeing = 0
        for group in range(GROUPS):
            busy = not (groups.free >> group & 1)
            is_open = groups.is_open and groups.open_group == group
            if busy and not is_open and self.counts.group_empty(group, row_off):
                freeing |= 1 << group
        if any(op is not None for op in kept):
            group, cycles = groups.stamp()
            report.group = group
            if not groups.is_open:
                groups.free &= ~(1 << group)
                groups.make_youngest(group)
            groups.open_group = group
            groups.open_cycles = cycles
            groups.is_open = cycles < 4
        else:
            groups.is_open = False
        groups.free |= freeing

    def _update_counts(self, kept, report, reports, row_off):
        counts = self.counts.count
        for bank, op in enumerate(kept):
            if op is not None:
                counts[bank][report.group] = (counts[bank][report.group] + 1) % COUNT_WRAP
        for bank, group in reports:
            counts[bank][group] = (counts[bank][group] - 1) % COUNT_WRAP
        if row_off:
            for bank in ROW_BANKS:
                report.lost[bank] = sum(counts[bank])
                counts[bank] = [0] * GROUPS

    # register clock edge
    def reg_edge(self, inputs):
        self.port.reg_clock(inputs)
