# ------------------------------------------------------------------------------
# tap_model.py : bench clock timeline and TAP register model
# ------------------------------------------------------------------------------

# Bench clocks in picoseconds. The core clock's first rising edge (edge 0) is
# at CLOCK_START. TCK edges sit TCK_PHASE after a core edge, and with a 465 ps
# high phase no TCK edge meets a core edge within the first 930 TCK half
# periods, so the bench and this model agree on every crossing.
CLOCK_START = 5000
CLOCK_PERIOD = 943
CLOCK_HIGH = 465
TCK_PHASE = 197
TCK_PERIOD = 40000
LAST_SAFE_EDGE = 19000

IDCODE = 0x15048001
IR_IDCODE = 0x1
IR_BIST_CTRL = 0x8
IR_BIST_STATUS = 0x9
IR_BYPASS = 0xF
IR_CAPTURE = 0x1

KIND_IR_DR = 1
KIND_DR = 2
KIND_IR = 3
KIND_TMS_RESET = 4
KIND_PAUSED = 5
KIND_RAW = 6

FLAG_RUNNING = 0x2

# A status read counts on a finished march this long after the core sees run
MARCH_SETTLE = 2200

# Status loop: the first Capture-DR is the third TCK step, and a loop takes six
STATUS_LOOP_FIRST = 2
STATUS_LOOP_PERIOD = 6

# March C- applies ten operations to each of the 64 words, one a core cycle,
# once for each background, and done follows the last compare by sixteen
# cycles. busy is set two to three core cycles after the tck edge that loads run.
MARCH_CYCLES = 2 * 10 * 64 + 16
RUN_SEEN_MIN = 2
RUN_SEEN_MAX = 3


def negedge_time(cycle):
    return CLOCK_START + cycle * CLOCK_PERIOD + CLOCK_HIGH


def core_edge_after(time):
    """First core rising edge strictly after time."""
    offset = time - CLOCK_START
    assert offset % CLOCK_PERIOD not in (0, CLOCK_HIGH), "TCK edge meets a core edge at %d ps" % time
    return offset // CLOCK_PERIOD + 1


def edge_time(edge):
    return CLOCK_START + edge * CLOCK_PERIOD


def tck_rise_after(time):
    base = CLOCK_START + TCK_PHASE
    if time < base:
        return base
    return base + ((time - base) // TCK_PERIOD + 1) * TCK_PERIOD


def march_times(earliest, latest):
    """Latest time at which busy is set, and the earliest and latest times at
    which done is set, for a march whose busy edge lies in [earliest, latest]."""
    return (edge_time(latest), edge_time(earliest + MARCH_CYCLES), edge_time(latest + MARCH_CYCLES))


def march_after_update(fall):
    """march_times for run loaded at the falling tck edge at time fall."""
    earliest = -((CLOCK_START - fall - RUN_SEEN_MIN * CLOCK_PERIOD) // CLOCK_PERIOD)
    latest = (fall + RUN_SEEN_MAX * CLOCK_PERIOD - CLOCK_START) // CLOCK_PERIOD
    return march_times(earliest, latest)


def march_after_reset(rise):
    """march_times for a march that restarts after rst_n rises in cycle rise."""
    return march_times(rise + 2, rise + 10)


def tck_fall_after(time):
    base = CLOCK_START + TCK_PHASE + TCK_PERIOD // 2
    if time < base:
        return base
    return base + ((time - base) // TCK_PERIOD + 1) * TCK_PERIOD


def op_steps(kind, length):
    """TMS values of one TAP operation, starting and ending in Run-Test/Idle."""
    steps = [0]
    marks = {}
    if kind == KIND_RAW:
        return [0] * length, marks
    if kind == KIND_TMS_RESET:
        return [1, 1, 1, 1, 1, 0], marks
    if kind == KIND_PAUSED:
        # Both shifts stop in Pause once, and Update-IR goes straight to Select-DR
        half = length // 2
        steps += [1, 1, 0, 0]
        marks["ir_shift"] = len(steps)
        steps += [0, 1, 0, 0, 1, 0, 0, 1]
        marks["ir_update"] = len(steps)
        steps += [1, 1, 0]
        marks["dr_capture"] = len(steps)
        steps += [0]
        marks["dr_shift"] = len(steps)
        steps += [0] * (half - 1) + [1] + [0, 1, 0] + [0] * (length - half - 1) + [1] + [0, 1]
        marks["dr_update"] = len(steps)
        steps += [1, 0]
        return steps, marks
    if kind in (KIND_IR_DR, KIND_IR):
        steps += [1, 1, 0, 0]
        marks["ir_shift"] = len(steps)
        steps += [0, 0, 0, 1]
        marks["ir_update"] = len(steps)
        steps += [1, 0]
    if kind in (KIND_IR_DR, KIND_DR):
        steps += [1, 0]
        marks["dr_capture"] = len(steps)
        steps += [0]
        marks["dr_shift"] = len(steps)
        steps += [0] * (length - 1) + [1]
        marks["dr_update"] = len(steps)
        steps += [1, 0]
    return steps, marks


class TapOp:
    def __init__(self, start, kind, ir, length, data_in, expect, mask, flags, tms=0, either=0):
        self.start = start
        self.tms = tms
        self.kind = kind
        self.ir = ir
        self.length = length
        self.data_in = data_in
        self.expect = expect
        self.mask = mask
        self.flags = flags
        self.either = either
        steps, marks = op_steps(kind, length)
        first_fall = tck_fall_after(negedge_time(start))
        rises = [first_fall + TCK_PERIOD // 2 + TCK_PERIOD * index for index in range(len(steps))]
        self.rises = rises
        self.update_low = 0
        self.update_high = 0
        self.capture_edge = 0
        self.capture_time = 0
        self.update_fall = 0
        if "dr_update" in marks:
            self.update_low = core_edge_after(rises[marks["dr_update"]])
            self.update_high = core_edge_after(rises[marks["dr_update"] + 1])
            self.capture_edge = core_edge_after(rises[marks["dr_capture"]])
            self.capture_time = rises[marks["dr_capture"]]
            self.update_fall = rises[marks["dr_update"]] + TCK_PERIOD // 2
        self.end = core_edge_after(rises[-1])
        for rise in rises:
            core_edge_after(rise)
            core_edge_after(rise - TCK_PERIOD // 2)
        assert self.end < LAST_SAFE_EDGE, "TAP operation beyond the safe timeline"


class Tap:
    """Register state seen through the TAP, and the operations to replay."""

    def __init__(self):
        self.ops = []
        self.ir = IR_IDCODE
        self.control = 0
        self.busy_until = 0
        self.march = None
        self.times = None
        self.status = 0

    def free_from(self):
        return self.busy_until

    def reset(self):
        self.ir = IR_IDCODE
        self.control = 0

    def core_reset(self, rise):
        """rst_n rises in cycle rise."""
        self.status = 0
        self.march = None
        if self.control & 1:
            self.march = (rise + 10, (self.control >> 1) & 1, (self.control >> 2) & 0x1F)
            self.times = march_after_reset(rise)

    def add(self, start, kind, ir=0, length=0, data_in=0, expect=0, mask=0, flags=0, tms=0, either=0):
        assert start > self.busy_until, "TAP operation at %d overlaps the previous one" % start
        op = TapOp(start, kind, ir, length, data_in, expect, mask, flags, tms, either)
        self.busy_until = op.end + 1
        self.ops.append(op)
        return op

    def register_out(self, ir, length, data_in, probe):
        """Expected DR bits and mask for a scan of length bits."""
        full = (1 << length) - 1
        if ir == IR_IDCODE:
            value, width = IDCODE, 32
        elif ir == IR_BIST_CTRL:
            value, width = self.control & 0x7F, 8
        elif ir == IR_BIST_STATUS:
            return self.status_out(probe, length)
        else:
            return ((data_in << 1) & full), full, 0
        out = value & full
        if length > width:
            out |= (data_in << width) & full
        return out, full, 0

    def status_out(self, probe, length):
        """Status captured at the probe's Capture-DR. busy and done pass two
        tck synchronizers, so busy is certain two rises after the first rise
        that follows its edge, and done three. busy is certain to read alone
        up to the first rise that can follow done."""
        full = (1 << length) - 1
        if self.march is None:
            return self.status & full, full, 0
        start, inject, index = self.march
        busy_set, done_first, done_last = self.times
        capture = probe.capture_time
        if capture >= tck_rise_after(done_last) + 3 * TCK_PERIOD:
            pass
        elif capture <= tck_rise_after(done_first):
            if capture >= tck_rise_after(busy_set) + 2 * TCK_PERIOD:
                return 0x1 & full, full, 0
            return 0, 0, FLAG_RUNNING
        else:
            raise AssertionError("status read at %d ps, between the earliest and the latest end of a march"
                                 % capture)
        fail_map = (1 << index) if inject else 0
        self.status = (fail_map << 3) | ((1 if fail_map else 0) << 2) | 0x2
        return self.status & full, full, 0

    def scan(self, start, ir=None, length=0, data_in=0, paused=False):
        """IR and DR scan from Run-Test/Idle."""
        if ir is not None:
            self.ir = ir
        kind = KIND_DR if ir is None else (KIND_IR_DR if length else KIND_IR)
        if paused:
            assert ir is not None and length >= 2
            kind = KIND_PAUSED
        if kind == KIND_IR:
            return self.add(start, kind, ir=ir)
        probe = TapOp(start, kind, self.ir, length, data_in, 0, 0, 0)
        expect, mask, flags = self.register_out(self.ir, length, data_in, probe)
        op = self.add(start, kind, ir=self.ir, length=length, data_in=data_in,
                      expect=expect, mask=mask, flags=flags)
        if self.ir == IR_BIST_CTRL:
            previous = self.control
            self.control = data_in & 0x7F
            if self.control & 1 and not previous & 1:
                self.status = 0
                self.march = (op.update_high + 3, (self.control >> 1) & 1, (self.control >> 2) & 0x1F)
                self.times = march_after_update(op.update_fall)
        return op

    def tms_reset(self, start):
        op = self.add(start, KIND_TMS_RESET)
        self.ir = IR_IDCODE
        return op

    def trst(self, cycle):
        """trst_n falls in the middle of cycle. run clears and the march stops."""
        self.reset()
        self.march = None
        self.times = None

    def capture_state(self, capture):
        """What a status capture at time capture must show, on the bounds that
        status_out uses: None while busy may still be on its way, then busy,
        either and done. busy and done change at one core edge and pass the
        same synchronizer stages, so a capture near the end may show either
        of them but never neither."""
        busy_set, done_first, done_last = self.times
        if capture < tck_rise_after(busy_set) + 2 * TCK_PERIOD:
            return None
        if capture <= tck_rise_after(done_first):
            return "busy"
        if capture >= tck_rise_after(done_last) + 3 * TCK_PERIOD:
            return "done"
        return "either"

    def status_loop(self, start, loops):
        """Status captured loops times, six TCK cycles apart, from Run-Test/Idle.
        Each capture is followed by two shifts that read busy and done, then
        Update-DR and Select-DR lead straight to the next Capture-DR."""
        assert self.ir == IR_BIST_STATUS and self.march is not None
        tms_values = [1, 0]
        for loop in range(loops):
            tms_values += [0, 0, 1, 1]
            tms_values += [1, 0] if loop < loops - 1 else [0]
        probe = TapOp(start, KIND_RAW, 0, len(tms_values), 0, 0, 0, 0)
        expect = mask = either = 0
        for loop in range(loops):
            capture = STATUS_LOOP_FIRST + STATUS_LOOP_PERIOD * loop
            state = self.capture_state(probe.rises[capture])
            busy_bit = 1 << (capture + 1)
            done_bit = 1 << (capture + 2)
            if state == "busy":
                expect |= busy_bit
                mask |= busy_bit | done_bit
            elif state == "done":
                expect |= done_bit
                mask |= busy_bit | done_bit
            elif state == "either":
                either |= busy_bit
        tms = sum(value << index for index, value in enumerate(tms_values))
        return self.add(start, KIND_RAW, length=len(tms_values), expect=expect, mask=mask,
                        tms=tms, either=either)

    def status_loop_start(self, capture_time):
        """Start cycle of a status loop whose first capture is at capture_time."""
        first_fall = capture_time - STATUS_LOOP_FIRST * TCK_PERIOD - TCK_PERIOD // 2
        start = (first_fall - CLOCK_START - CLOCK_HIGH) // CLOCK_PERIOD
        probe = TapOp(start, KIND_RAW, 0, STATUS_LOOP_FIRST + 1, 0, 0, 0, 0)
        assert probe.rises[STATUS_LOOP_FIRST] == capture_time, "status loop off the TCK grid"
        return start

    def read_at(self, earliest, capture_from=None, capture_until=None):
        """Start cycle of a 35-bit status DR scan from earliest on whose
        Capture-DR rise lies in [capture_from, capture_until]: the first such
        start, or with capture_until alone the last one."""
        start = earliest
        chosen = None
        while True:
            probe = TapOp(start, KIND_DR, IR_BIST_STATUS, 35, 0, 0, 0, 0)
            if capture_until is not None and probe.capture_time > capture_until:
                break
            if capture_from is None or probe.capture_time >= capture_from:
                chosen = start
                if capture_until is None:
                    break
            start += 1
        assert chosen is not None, "no status read fits from cycle %d" % earliest
        return chosen


# ------------------------------------------------------------------------------
# TAP state machine for free TMS sequences
# ------------------------------------------------------------------------------

RAW_STEPS = 64

NEXT_STATE = {
    "reset":      ("idle", "reset"),
    "idle":       ("idle", "select_dr"),
    "select_dr":  ("capture_dr", "select_ir"),
    "capture_dr": ("shift_dr", "exit1_dr"),
    "shift_dr":   ("shift_dr", "exit1_dr"),
    "exit1_dr":   ("pause_dr", "update_dr"),
    "pause_dr":   ("pause_dr", "exit2_dr"),
    "exit2_dr":   ("shift_dr", "update_dr"),
    "update_dr":  ("idle", "select_dr"),
    "select_ir":  ("capture_ir", "reset"),
    "capture_ir": ("shift_ir", "exit1_ir"),
    "shift_ir":   ("shift_ir", "exit1_ir"),
    "exit1_ir":   ("pause_ir", "update_ir"),
    "pause_ir":   ("pause_ir", "exit2_ir"),
    "exit2_ir":   ("shift_ir", "update_ir"),
    "update_ir":  ("idle", "select_dr"),
}


class TapMachine:
    """IEEE 1149.1 behaviour of the TAP, for runs without a march in progress."""

    def __init__(self, tap):
        self.tap = tap
        self.state = "reset"
        self.ir_shift = 0
        self.dr_shift = 0
        self.dr_length = 1

    def register(self):
        ir = self.tap.ir
        if ir == IR_IDCODE:
            return IDCODE, 32
        if ir == IR_BIST_CTRL:
            return self.tap.control & 0x7F, 8
        if ir == IR_BIST_STATUS:
            assert self.tap.march is None, "free TMS sequences only without a march"
            return self.tap.status, 35
        return 0, 1

    def step(self, tms, tdi):
        """One TCK cycle. Returns the tdo bit seen at its rising edge."""
        if self.state == "shift_ir":
            tdo = self.ir_shift & 1
        elif self.state == "shift_dr":
            tdo = self.dr_shift & 1
        else:
            tdo = 0
        if self.state == "capture_ir":
            self.ir_shift = IR_CAPTURE
        elif self.state == "shift_ir":
            self.ir_shift = (self.ir_shift >> 1) | (tdi << 3)
        elif self.state == "capture_dr":
            self.dr_shift, self.dr_length = self.register()
        elif self.state == "shift_dr":
            self.dr_shift = (self.dr_shift >> 1) | (tdi << (self.dr_length - 1))
        self.state = NEXT_STATE[self.state][tms]
        if self.state == "update_ir":
            self.tap.ir = self.ir_shift
        elif self.state == "update_dr" and self.tap.ir == IR_BIST_CTRL:
            self.tap.control = self.dr_shift & 0x7F
        elif self.state == "reset":
            self.tap.ir = IR_IDCODE
        return tdo

    def play(self, start, steps):
        """Plays (tms, tdi) steps from the current state."""
        assert len(steps) <= RAW_STEPS
        tms_bits = tdi_bits = expect = 0
        for index, (tms, tdi) in enumerate(steps):
            tdo = self.step(tms, tdi)
            tms_bits |= tms << index
            tdi_bits |= tdi << index
            expect |= tdo << index
        op = self.tap.add(start, KIND_RAW, length=len(steps), data_in=tdi_bits, expect=expect,
                          mask=(1 << len(steps)) - 1, tms=tms_bits)
        return op
