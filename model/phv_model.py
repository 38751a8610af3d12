# ------------------------------------------------------------------------------
# phv_model.py : cycle-timed reference model of phv_top
# ------------------------------------------------------------------------------

STAGES = 8
MATCH_LATENCY = 3
KEY_BYTES = 24
VECTOR_BYTES = 32

CONCURRENT = 0
ACTION_DEPENDENT = 1
MATCH_DEPENDENT = 2

DELTA = {0: 2, 1: 3, 2: 8, 3: 8}

COMMAND_PROFILE = 0x01
COMMAND_TYPE = 0x02

# Event latencies from the ingress sampling edge T
KEY_LATENCY = 6
RESULT_LATENCY = 10
EGRESS_LATENCY = 12

# BIST tolerances around the TAP update edges, in core cycles
BIST_EARLY = 2
BIST_QUIET = 9
BIST_REOPEN = 8

MANDATORY = 0
OPTIONAL = 1

MASK256 = (1 << 256) - 1


# ------------------------------------------------------------------------------
# Byte helpers
# ------------------------------------------------------------------------------

def get_byte(value, index):
    return (value >> (8 * index)) & 0xFF


def set_byte(value, index, byte):
    return (value & ~(0xFF << (8 * index))) | ((byte & 0xFF) << (8 * index))


def from_bytes(byte_list):
    value = 0
    for index, byte in enumerate(byte_list):
        value |= (byte & 0xFF) << (8 * index)
    return value


def offsets_of(types):
    offsets = [0] * STAGES
    for stage in range(1, STAGES):
        offsets[stage] = offsets[stage - 1] + DELTA[types[stage]]
    return offsets


def profile_number(vector, stage):
    return (vector >> (3 * stage)) & 0x7


def is_match_dependent(code):
    return code in (2, 3)


# ------------------------------------------------------------------------------
# Configuration packets
# ------------------------------------------------------------------------------

def decode_packet(data):
    return {
        "command": get_byte(data, 0),
        "block": get_byte(data, 1) & 0x7,
        "mask": get_byte(data, 2),
        "index": get_byte(data, 3) & 0x7,
        "enable": (get_byte(data, 3) >> 7) & 1,
        "type": get_byte(data, 4) & 0x3,
        "selects": [get_byte(data, 8 + j) & 0x3F for j in range(KEY_BYTES)],
    }


def encode_packet(rng, command, block, mask=0, index=0, enable=0, dtype=0,
                  selects=None, noise=True):
    """Configuration packet. With noise set, the ignored fields carry random bits."""
    data = rng.getrandbits(256) if noise else 0
    data = set_byte(data, 0, command)
    upper = get_byte(data, 1) & 0xF8
    data = set_byte(data, 1, upper | (block & 0x7))
    data = set_byte(data, 2, mask)
    upper = get_byte(data, 3) & 0x78
    data = set_byte(data, 3, upper | (index & 0x7) | ((enable & 1) << 7))
    upper = get_byte(data, 4) & 0xFC
    data = set_byte(data, 4, upper | (dtype & 0x3))
    selects = selects or [0] * KEY_BYTES
    for j in range(KEY_BYTES):
        upper = get_byte(data, 8 + j) & 0xC0
        data = set_byte(data, 8 + j, upper | (selects[j] & 0x3F))
    return data


# ------------------------------------------------------------------------------
# Expected events
# ------------------------------------------------------------------------------

class KeyEvent:
    def __init__(self, cycle, stage, profile, exact, ternary, result, origin):
        self.cycle = cycle
        self.stage = stage
        self.profile = profile
        self.exact = exact
        self.ternary = ternary
        self.result = result
        self.origin = origin
        self.status = MANDATORY


class EgressEvent:
    def __init__(self, cycle, config, data, origin):
        self.cycle = cycle
        self.config = config
        self.data = data
        self.origin = origin
        self.status = MANDATORY


class Result:
    def __init__(self, valid, data, enable):
        self.valid = valid
        self.data = data
        self.enable = enable


# ------------------------------------------------------------------------------
# Block model
# ------------------------------------------------------------------------------

class Block:
    """Transfers are applied edge by edge. Each accepted vector gets its keys
    and egress at the edges that the timing reference gives for its offsets."""

    def __init__(self, profiles, block_id, result_policy):
        self.profiles = profiles
        self.block_id = block_id
        self.result_policy = result_policy
        self.keys = {}
        self.egress = {}
        self.result_edges = {}
        self.accepted = []
        self.dropped = []
        self.offset_log = {}
        self.window_log = []
        self.reset_state()

    def reset_state(self):
        self.types = [MATCH_DEPENDENT] * STAGES
        self.types[0] = CONCURRENT
        self.clear_profiles()
        self.window_end = None
        self.pending = {}

    def clear_profiles(self):
        self.table = [[(0, [0] * KEY_BYTES) for _ in range(8)] for _ in range(STAGES)]

    def offsets(self):
        return offsets_of(self.types)

    # Event bookkeeping
    def add_key(self, event):
        slot = (event.cycle, event.stage)
        assert slot not in self.keys, "two keys in one slot %r" % (slot,)
        self.keys[slot] = event
        sample = event.cycle + MATCH_LATENCY + 1
        self.result_edges.setdefault(event.stage, set()).add(sample)

    def add_egress(self, event):
        assert event.cycle not in self.egress, "two egress vectors at %d" % event.cycle
        self.egress[event.cycle] = event

    def events(self):
        return list(self.keys.values()) + list(self.egress.values())

    def remove_event(self, event):
        if isinstance(event, KeyEvent):
            del self.keys[(event.cycle, event.stage)]
        else:
            del self.egress[event.cycle]

    def cancel_from(self, cycle):
        for event in self.events():
            if event.cycle >= cycle:
                self.remove_event(event)

    def soften(self, first, last):
        """Events in [first, last] become optional, later ones are removed."""
        for event in self.events():
            if event.cycle > last:
                self.remove_event(event)
            elif event.cycle >= first:
                event.status = OPTIONAL

    # Data vector
    def vector_events(self, edge, data, status):
        offsets = self.offsets()
        forward_data = 0
        forward_enable = 0
        for stage in range(STAGES):
            number = profile_number(data, stage)
            if number >= self.profiles:
                continue
            enable, selects = self.table[stage][number]
            if not enable:
                continue
            use_forward = stage > 0 and is_match_dependent(self.types[stage])
            key_bytes = []
            for select in selects:
                if select < 32:
                    key_bytes.append(get_byte(data, select))
                    continue
                source = select - 32
                if use_forward and (forward_enable >> source) & 1:
                    key_bytes.append(get_byte(forward_data, source))
                else:
                    key_bytes.append(get_byte(data, source))
            exact = from_bytes(key_bytes[:16])
            ternary = from_bytes(key_bytes[16:])
            cycle = edge + KEY_LATENCY + offsets[stage]
            result = self.result_policy(edge, stage, number, data)
            event = KeyEvent(cycle, stage, number, exact, ternary, result, edge)
            event.status = status
            self.add_key(event)
            if result.valid:
                for index in range(VECTOR_BYTES):
                    if (result.enable >> index) & 1:
                        forward_data = set_byte(forward_data, index, get_byte(result.data, index))
                forward_enable |= result.enable
        egress = data
        for index in range(VECTOR_BYTES):
            if (forward_enable >> index) & 1:
                egress = set_byte(egress, index, get_byte(forward_data, index))
        event = EgressEvent(edge + EGRESS_LATENCY + offsets[7], 0, egress, edge)
        event.status = status
        self.add_egress(event)

    # One ingress transfer that the ingress accepts
    def accept(self, edge, config, data, status=MANDATORY):
        if not config:
            self.accepted.append(edge)
            self.offset_log[edge] = self.offsets()
            self.vector_events(edge, data, status)
            return
        packet = decode_packet(data)
        if packet["block"] != self.block_id:
            self.accepted.append(edge)
            cycle = edge + EGRESS_LATENCY + self.offsets()[7]
            event = EgressEvent(cycle, 1, data, edge)
            event.status = status
            self.add_egress(event)
            return
        assert status == MANDATORY, "configuration packet at edge %d in an uncertain zone" % edge
        if packet["command"] == COMMAND_PROFILE:
            self.accepted.append(edge)
            if packet["index"] >= self.profiles:
                return
            for stage in range(STAGES):
                if (packet["mask"] >> stage) & 1:
                    self.table[stage][packet["index"]] = (packet["enable"], list(packet["selects"]))
            return
        if packet["command"] == COMMAND_TYPE:
            self.accepted.append(edge)
            self.window_end = edge + 16 + self.offsets()[7]
            self.window_log.append((edge, self.window_end))
            self.pending = {}
            self.join_pending(packet)
            return
        self.dropped.append(edge)

    def join_pending(self, packet):
        for stage in range(1, STAGES):
            if (packet["mask"] >> stage) & 1:
                self.pending[stage] = packet["type"]


# ------------------------------------------------------------------------------
# Timeline
# ------------------------------------------------------------------------------

class Timeline:
    """Replays a run's transfers and control events against the block model.

    resets: list of (fall_cycle, rise_cycle). rst_n falls and rises in the
    middle of those cycles.
    bist: list of (start_low, start_high, end_low, end_high), the first core
    edges after the TAP edges that may load run; end_low is None while BIST
    continues to the end of the run.
    """

    def __init__(self, block, transfers, resets, bist, last_edge):
        self.block = block
        self.transfers = transfers
        self.resets = resets
        self.bist = bist
        self.last_edge = last_edge

    def in_reset(self, edge):
        for fall, rise in self.resets:
            if fall + 1 <= edge <= rise + 3:
                return True
        return False

    def bist_zone(self, edge):
        """Zone of an ingress edge and the quiet edge of its BIST. A stop can
        come before the quiet edge, so the reopening is tested first."""
        for start_low, start_high, end_low, end_high in self.bist:
            closed_from = start_low + BIST_EARLY
            quiet_from = start_high + BIST_QUIET + 1
            if edge < closed_from:
                continue
            if end_low is not None:
                if edge >= end_high + BIST_REOPEN:
                    continue
                if edge >= end_low + BIST_EARLY:
                    return "reopen", quiet_from
            if edge < quiet_from:
                return "maybe", quiet_from
            return "closed", quiet_from
        return None, None

    def run(self):
        block = self.block
        for edge in range(self.last_edge + 1):
            for fall, rise in self.resets:
                if edge == fall + 2:
                    block.cancel_from(edge)
                    block.reset_state()
            for start_low, start_high, end_low, end_high in self.bist:
                if edge == start_low + BIST_EARLY:
                    block.soften(edge, start_high + BIST_QUIET)

                # The tiles may still run on their tables until BIST is sure to
                # hold them, or until it stops if that comes first
                held_from = start_high + BIST_QUIET + 1
                if end_low is not None:
                    held_from = min(held_from, end_low + BIST_EARLY)
                if edge == held_from:
                    block.clear_profiles()
                if end_low is not None and edge == end_low + BIST_EARLY:
                    block.clear_profiles()
            transfer = self.transfers.get(edge)
            self.step(edge, transfer)
            if block.window_end is not None and edge == block.window_end:
                for stage, code in block.pending.items():
                    block.types[stage] = code
                block.window_end = None
                block.pending = {}

    def step(self, edge, transfer):
        block = self.block
        if transfer is None or not transfer[0]:
            return
        valid, config, data = transfer
        if self.in_reset(edge):
            block.dropped.append(edge)
            return
        zone, quiet_from = self.bist_zone(edge)
        if zone == "closed":
            block.dropped.append(edge)
            return
        if block.window_end is not None and edge <= block.window_end:
            packet = decode_packet(data)
            if config and packet["block"] == block.block_id and packet["command"] == COMMAND_TYPE:
                assert edge != block.window_end, "type write on the last edge of a window"
                block.join_pending(packet)
                block.accepted.append(edge)
            else:
                block.dropped.append(edge)
            return
        # A transfer that the ingress may take before it closes is in flight
        # when BIST starts, so nothing of it may appear once BIST holds the
        # tiles and the egress, even after a stop
        if zone in ("maybe", "reopen"):
            block.accept(edge, config, data, OPTIONAL)
            if zone == "maybe":
                for event in block.events():
                    if event.origin == edge and event.cycle >= quiet_from:
                        block.remove_event(event)
            return
        block.accept(edge, config, data)
