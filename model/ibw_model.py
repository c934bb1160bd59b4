from dataclasses import dataclass, field

PORTS = 8
CONTEXTS = 16
SLOT_BYTES = 32
SLOTS = 4
PAGE_BYTES = SLOT_BYTES * SLOTS
MAX_PACKET_BYTES = 9216
TAG_MODULO = 256
REASONS = 16
REVISION = 0x301

# a verdict this many cycles after rst_n rises is still discarded
RESET_VERDICT_CYCLES = 1
# segN_ready rises at the earliest this many cycles after rst_n rises
RESET_READY_CYCLES = 2
# an apb access that completes this many cycles or fewer after an rst_n edge
# is not judged, because the crossing and the apb side's view of the core
# reset each pass a pclk synchronizer. either outcome is legal for up to 55
# cycles at 1.25 GHz, and for fewer at a slower clk
APB_RESET_CYCLES = 80


@dataclass(frozen=True)
class Register:
    name: str
    base: int
    count: int
    stride: int
    access: str
    reset: int
    bits: int


# register map
REGISTERS = [
    Register("QUOTA", 0x000, PORTS, 4, "RW", 96, 8),
    Register("CREDITS", 0x020, 1, 4, "RW", 16, 8),
    Register("PAGES", 0x040, PORTS, 4, "RO", 0, 8),
    Register("VERDICT_DROPS", 0x100, PORTS, 16, "RO", 0, 32),
    Register("QUOTA_DROPS", 0x104, PORTS, 16, "RO", 0, 32),
    Register("NOBUF_DROPS", 0x108, PORTS, 16, "RO", 0, 32),
    Register("STRAY", 0x10C, PORTS, 16, "RO", 0, 32),
    Register("REASON_DROPS", 0x200, REASONS, 4, "RO", 0, 32),
    Register("REVISION", 0x300, 1, 4, "RO", REVISION, 16),
    Register("SCRATCH", 0x304, 1, 4, "RW", 0, 8),
]


def register_at(address):
    for register in REGISTERS:
        offset = address - register.base
        if 0 <= offset < register.count * register.stride and offset % register.stride == 0:
            return register
    return None


@dataclass
class Packet:
    port: int
    tag: int
    channel: int
    start_cycle: int
    segments: list = field(default_factory=list)
    ended: bool = False
    end_cycle: int = 0
    verdict: str = ""
    verdict_cycle: int = 0
    payload: int = 0
    beats: dict = field(default_factory=dict)
    abort_cycle: int = -1
    desc_cycle: int = -1

    @property
    def length(self):
        return sum(size for size, _, _ in self.segments)

    @property
    def pages(self):
        return (len(self.segments) + SLOTS - 1) // SLOTS

    @property
    def ready_cycle(self):
        return max(self.end_cycle, self.verdict_cycle)

    def name(self):
        return "port %d tag %d channel %d (started in cycle %d)" % (self.port, self.tag, self.channel,
                                                                    self.start_cycle)

    def page_closed(self, page):
        return self.ended or len(self.segments) >= (page + 1) * SLOTS

    def expected_beat(self, page, beat):
        index = page * SLOTS + beat
        if index >= len(self.segments):
            return None
        size, data, cycle = self.segments[index]
        last = beat == SLOTS - 1 or (self.ended and index == len(self.segments) - 1)
        return size, data, last, cycle

    def complete(self):
        expected = {(index // SLOTS, index % SLOTS) for index in range(len(self.segments))}
        return set(self.beats) == expected

    def whole_pages_sent(self):
        pages = {page for page, _ in self.beats}
        if pages != set(range(len(pages))):
            return False
        return all((page, beat) in self.beats for page in pages for beat in range(SLOTS))


class Port:
    def __init__(self, index):
        self.index = index
        self.next_tag = 0
        self.open = {}
        self.packets = []
        self.verdict_drops = 0
        self.stray = 0

    def awaiting(self, tag):
        return [packet for packet in self.packets if packet.tag == tag and not packet.verdict]


class Block:
    def __init__(self):
        self.errors = []
        self.ports = [Port(index) for index in range(PORTS)]
        self.in_reset = False
        self.fall_cycle = None
        self.rise_cycle = None
        self.test_mode = False
        self.frozen = []
        self.events = 0
        self.last_input_cycle = -1
        self.scratch = 0
        self.apb_judged = 0
        self.apb_unjudged = 0

    def error(self, cycle, text):
        self.errors.append("cycle %d: %s" % (cycle, text))

    # reset

    def reset(self, cycle, asserted):
        if asserted:
            if self.in_reset:
                self.error(cycle, "rst_n fell twice")
            self.in_reset = True
            self.fall_cycle = cycle
            for port in self.ports:
                self.frozen.extend(port.packets)
            self.ports = [Port(index) for index in range(PORTS)]
        else:
            if not self.in_reset and self.rise_cycle is not None:
                self.error(cycle, "rst_n rose without falling")
            self.in_reset = False
            self.rise_cycle = cycle
            self.frozen = []
            self.ports = [Port(index) for index in range(PORTS)]
        self.scratch = 0

    def after_reset(self, cycle, cycles):
        # test mode bypasses the reset synchronizers
        if self.test_mode:
            return False
        return self.rise_cycle is not None and cycle <= self.rise_cycle + cycles

    # inputs

    def segment(self, cycle, port_index, start, end, channel, size, data):
        self.last_input_cycle = cycle
        if self.in_reset:
            return
        if self.after_reset(cycle, RESET_READY_CYCLES - 1):
            self.error(cycle, "segment accepted on port %d before ready may rise after reset" % port_index)
            return
        if channel >= CONTEXTS:
            self.error(cycle, "segment on channel %d, above the contexts" % channel)
            return
        if not 1 <= size <= SLOT_BYTES or (size != SLOT_BYTES and not end):
            self.error(cycle, "segment of %d bytes that is not a last segment" % size)
            return
        port = self.ports[port_index]
        packet = port.open.get(channel)
        if start:
            if packet:
                self.error(cycle, "start on port %d channel %d while %s is open" % (port_index, channel,
                                                                                    packet.name()))
                return
            packet = Packet(port_index, port.next_tag, channel, cycle)
            port.next_tag = (port.next_tag + 1) % TAG_MODULO
            port.packets.append(packet)
            port.open[channel] = packet
        elif not packet:
            self.error(cycle, "segment without a start on port %d channel %d" % (port_index, channel))
            return
        packet.segments.append((size, data, cycle))
        if end:
            packet.ended = True
            packet.end_cycle = cycle
            del port.open[channel]

    def verdict(self, cycle, port_index, tag, drop, reason, payload):
        self.last_input_cycle = cycle
        if self.in_reset or self.after_reset(cycle, RESET_VERDICT_CYCLES):
            return
        port = self.ports[port_index]
        if drop:
            port.verdict_drops += 1
        matches = port.awaiting(tag)
        if len(matches) > 1:
            self.error(cycle, "two packets awaiting a verdict share tag %d on port %d" % (tag, port_index))
        if not matches:
            port.stray += 1
            return
        packet = matches[0]
        packet.verdict = "drop" if drop else "forward"
        packet.verdict_cycle = cycle
        packet.payload = payload

    # outputs

    def find(self, cycle, port_index, tag, channel, wanted):
        candidates = [packet for packet in self.ports[port_index].packets
                      if packet.tag == tag and packet.channel == channel and wanted(packet)]
        if not candidates and self.in_reset:
            candidates = [packet for packet in self.frozen
                          if packet.port == port_index and packet.tag == tag and packet.channel == channel
                          and wanted(packet)]
        return candidates[0] if candidates else None

    def drain(self, cycle, port_index, tag, channel, page, beat, last, size, abort, data):
        what = "beat port %d tag %d channel %d page %d beat %d" % (port_index, tag, channel, page, beat)
        if abort:
            packet = self.find(cycle, port_index, tag, channel,
                               lambda packet: packet.abort_cycle < 0 and packet.desc_cycle < 0 and packet.beats)
            if not packet:
                self.error(cycle, "abort beat on port %d tag %d channel %d matches no packet with pages sent"
                           % (port_index, tag, channel))
                return
            if page or beat or size or data or not last:
                self.error(cycle, "abort beat of %s with fields that are not zero" % packet.name())
            if packet.verdict != "forward":
                self.error(cycle, "abort beat of %s, which was not forwarded" % packet.name())
            if not packet.whole_pages_sent():
                self.error(cycle, "abort beat of %s before whole pages 0 to n-1 were sent" % packet.name())
            packet.abort_cycle = cycle
            return

        packet = self.find(cycle, port_index, tag, channel,
                           lambda packet: packet.verdict == "forward" and packet.abort_cycle < 0
                           and (page, beat) not in packet.beats and packet.expected_beat(page, beat))
        if not packet:
            known = self.find(cycle, port_index, tag, channel, lambda packet: True)
            if not known:
                self.error(cycle, "%s matches no packet" % what)
            elif known.verdict == "drop":
                self.error(cycle, "%s of %s, which was dropped" % (what, known.name()))
            elif not known.verdict:
                self.error(cycle, "%s of %s before its verdict" % (what, known.name()))
            elif known.abort_cycle >= 0:
                self.error(cycle, "%s of %s after its abort beat" % (what, known.name()))
            elif (page, beat) in known.beats:
                self.error(cycle, "%s of %s sent twice" % (what, known.name()))
            else:
                self.error(cycle, "%s of %s is past the packet's end" % (what, known.name()))
            return

        expected_size, expected_data, expected_last, segment_cycle = packet.expected_beat(page, beat)
        if packet.verdict_cycle >= cycle or segment_cycle >= cycle:
            self.error(cycle, "%s of %s sent before its segment and verdict" % (what, packet.name()))
        if not packet.page_closed(page):
            self.error(cycle, "%s of %s sent before the page closed" % (what, packet.name()))
        if beat and (page, beat - 1) not in packet.beats:
            self.error(cycle, "%s of %s sent before the beat ahead of it" % (what, packet.name()))
        if size != expected_size:
            self.error(cycle, "%s of %s has %d bytes, expected %d" % (what, packet.name(), size, expected_size))
        if last != expected_last:
            self.error(cycle, "%s of %s has last %d, expected %d" % (what, packet.name(), last, expected_last))
        if data != expected_data:
            self.error(cycle, "%s of %s has data %064x, expected %064x" % (what, packet.name(), data,
                                                                          expected_data))
        packet.beats[(page, beat)] = cycle

    def descriptor(self, cycle, port_index, tag, length, channel, payload):
        packet = self.find(cycle, port_index, tag, channel,
                           lambda packet: packet.desc_cycle < 0 and packet.verdict == "forward"
                           and packet.ended)
        if not packet:
            known = self.find(cycle, port_index, tag, channel, lambda packet: True)
            if not known:
                self.error(cycle, "descriptor port %d tag %d channel %d matches no packet"
                           % (port_index, tag, channel))
            elif known.verdict == "drop":
                self.error(cycle, "descriptor of %s, which was dropped" % known.name())
            elif known.desc_cycle >= 0:
                self.error(cycle, "second descriptor of %s" % known.name())
            else:
                self.error(cycle, "descriptor of %s before its verdict and end" % known.name())
            return
        if packet.ready_cycle >= cycle:
            self.error(cycle, "descriptor of %s in the cycle of its verdict or end" % packet.name())
        if packet.abort_cycle >= 0:
            self.error(cycle, "descriptor of %s, which was truncated" % packet.name())
        if packet.length > MAX_PACKET_BYTES:
            self.error(cycle, "descriptor of %s, which passed %d bytes" % (packet.name(), MAX_PACKET_BYTES))
        if length != packet.length:
            self.error(cycle, "descriptor of %s has length %d, expected %d" % (packet.name(), length,
                                                                             packet.length))
        if payload != packet.payload:
            self.error(cycle, "descriptor of %s has payload %08x, expected %08x" % (packet.name(), payload,
                                                                                 packet.payload))
        packet.desc_cycle = cycle

    # apb

    def near_reset_edge(self, cycle):
        return any(edge is not None and cycle <= edge + APB_RESET_CYCLES
                   for edge in (self.fall_cycle, self.rise_cycle))

    def access_cut(self, cycle, address, write, wdata):
        # an access that an APB reset cut off may still land in the core, so
        # a write to SCRATCH leaves its value unknown until the next judged
        # write or core reset
        register = register_at(address)
        if write and register and register.name == "SCRATCH":
            self.scratch = None

    def access(self, cycle, address, write, wdata, error, rdata):
        what = "APB %s of %03x" % ("write" if write else "read", address)
        register = register_at(address)
        if (error or write) and rdata:
            self.error(cycle, "%s returned data %08x, expected 0" % (what, rdata))

        # an unjudged write may have landed, so SCRATCH stays unknown until
        # the next judged write or core reset
        if self.near_reset_edge(cycle):
            self.apb_unjudged += 1
            if write and not error and register and register.name == "SCRATCH":
                self.scratch = None
            return
        self.apb_judged += 1

        refused = self.in_reset or not register or (write and register.access == "RO")
        if error != refused:
            self.error(cycle, "%s ended with apb_slverr %d, expected %d" % (what, error, refused))
            return
        if error:
            return
        if write:
            if register.name == "SCRATCH":
                self.scratch = wdata & ((1 << register.bits) - 1)
            return

        # other registers' values are left to the bench and the COUNTERS lines
        expected = {"REVISION": REVISION, "SCRATCH": self.scratch}.get(register.name)
        if rdata >> register.bits:
            self.error(cycle, "%s reads %08x, above its %d bits" % (register.name, rdata, register.bits))
        elif expected is not None and rdata != expected:
            self.error(cycle, "%s reads %08x, expected %08x" % (register.name, rdata, expected))

    # end of trace

    def outcome(self, packet):
        if not packet.ended or not packet.verdict:
            return "unresolved"
        if packet.verdict == "drop":
            return "dropped"
        if packet.abort_cycle >= 0:
            return "truncated"
        if packet.desc_cycle >= 0:
            return "forwarded"
        return "local"

    def finish(self, cycle, counters):
        summary = {"forwarded": 0, "dropped": 0, "truncated": 0, "local": 0, "unresolved": 0, "stray": 0,
                   "apb": self.apb_judged, "unjudged": self.apb_unjudged}
        for port in self.ports:
            outcomes = {}
            for packet in port.packets:
                outcome = self.outcome(packet)
                outcomes[outcome] = outcomes.get(outcome, 0) + 1
                summary[outcome] += 1
                if outcome == "forwarded" and not packet.complete():
                    missing = sorted({(index // SLOTS, index % SLOTS) for index in range(len(packet.segments))}
                                     - set(packet.beats))
                    self.error(cycle, "%s sent its descriptor but not beats %s" % (packet.name(), missing))
                if outcome == "forwarded" and packet.length > MAX_PACKET_BYTES:
                    self.error(cycle, "%s passed %d bytes and was not truncated" % (packet.name(),
                                                                                   MAX_PACKET_BYTES))
                if outcome == "local" and packet.beats:
                    self.error(cycle, "%s sent pages but neither a descriptor nor an abort beat"
                               % packet.name())
            summary["stray"] += port.stray

            if port.index not in counters:
                continue
            counter_cycle, verdict_drops, quota_drops, nobuf_drops, stray = counters[port.index]
            if counter_cycle <= self.last_input_cycle:
                continue
            local = outcomes.get("local", 0)
            truncated = outcomes.get("truncated", 0)
            hidden = outcomes.get("dropped", 0) + outcomes.get("unresolved", 0)
            must_nobuf = sum(1 for packet in port.packets
                             if self.outcome(packet) == "truncated"
                             or (self.outcome(packet) == "local" and packet.length > MAX_PACKET_BYTES))
            where = "port %d counters" % port.index
            if verdict_drops != port.verdict_drops:
                self.error(counter_cycle, "%s: %d verdict drops, expected %d" % (where, verdict_drops,
                                                                                port.verdict_drops))
            if stray != port.stray:
                self.error(counter_cycle, "%s: %d stray verdicts, expected %d" % (where, stray, port.stray))
            if not local + truncated <= quota_drops + nobuf_drops <= local + truncated + hidden:
                self.error(counter_cycle, "%s: %d quota and %d no-buffer drops, but %d packets were dropped "
                           "by the port" % (where, quota_drops, nobuf_drops, local + truncated))
            if nobuf_drops < must_nobuf:
                self.error(counter_cycle, "%s: %d no-buffer drops, fewer than the %d packets truncated"
                           % (where, nobuf_drops, must_nobuf))
        return summary
