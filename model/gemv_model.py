#!/usr/bin/env python3
"""Cycle-exact reference model of gemv_engine.

The model is stepped once per clk cycle and advances the axi_clk domain at
the end of every odd cycle, where the rising edges of the two clocks meet.
Every output port is a register, so outputs() gives the values seen during
the current cycle and step() applies the inputs of that cycle at its closing
edge.
"""

import os
import random
import sys

LANES = 16
VECTORS = 4
BANKS = 8
BANK_WORDS = 64
ACT_WORDS = 256
QUEUE_WORDS = 5
WINDOW_WORDS = 3
SCALER_STAGES = 6
BEATS_PER_PASS = (LANES + 3) // 4

# Register map
CTRL = 0x000
STATUS = 0x004
COLS = 0x008
INFO = 0x00C
VEC_SCALE = 0x040
ROW_SCALE = 0x080

STATUS_BUSY = 1 << 0
STATUS_DONE = 1 << 1
STATUS_TILE_LOADED = 1 << 2
STATUS_WEIGHT_ERROR = 1 << 9
STATUS_ACT_ERROR = 1 << 10
STATUS_START_ERROR = 1 << 11
STATUS_W1C = STATUS_DONE | STATUS_WEIGHT_ERROR | STATUS_ACT_ERROR | STATUS_START_ERROR

OKAY = 0
SLVERR = 2

SCALE_ONE = 0x3F80
COLS_RESET = 64

INPUTS = (
    ("rst_n", 1), ("axi_rst_n", 1),
    ("w_valid", 1), ("w_last", 1), ("w_data", 256),
    ("a_valid", 1), ("a_last", 1), ("a_data", 128),
    ("r_ready", 1),
    ("s_axi_awaddr", 12), ("s_axi_awvalid", 1),
    ("s_axi_wdata", 32), ("s_axi_wstrb", 4), ("s_axi_wvalid", 1),
    ("s_axi_bready", 1),
    ("s_axi_araddr", 12), ("s_axi_arvalid", 1),
    ("s_axi_rready", 1),
    ("scan_en", 1), ("test_mode", 1), ("scan_in", 8),
)

OUTPUTS = (
    ("w_ready", 1), ("a_ready", 1),
    ("r_valid", 1), ("r_last", 1), ("r_data", 64),
    ("s_axi_awready", 1), ("s_axi_wready", 1),
    ("s_axi_bvalid", 1), ("s_axi_bresp", 2),
    ("s_axi_arready", 1), ("s_axi_rvalid", 1),
    ("s_axi_rresp", 2), ("s_axi_rdata", 32),
    ("scan_out", 8),
)

def bf16_result(row_sum, row_scale, vector_scale):
    """Row sum times both BF16 scales, rounded once to nearest even."""
    scales = (row_scale, vector_scale)

    if any((scale >> 7) & 0xFF == 0xFF for scale in scales):
        return 0x7FC0
    if row_sum == 0 or any((scale >> 7) & 0xFF == 0 for scale in scales):
        return 0x0000

    negative = (row_sum < 0) ^ bool(row_scale >> 15) ^ bool(vector_scale >> 15)
    magnitude = abs(row_sum)
    exponent = 0
    for scale in scales:
        magnitude *= 0x80 | (scale & 0x7F)
        exponent += ((scale >> 7) & 0xFF) - 127 - 7

    # round to 8 significant bits
    shift = magnitude.bit_length() - 8
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude - (kept << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 0x100:
            kept = 0x80
            shift += 1
    else:
        kept = magnitude << -shift

    biased = exponent + shift + 7 + 127
    sign = 0x8000 if negative else 0
    if biased < 1:
        return sign
    if biased > 254:
        return sign | 0x7F80
    return sign | (biased << 7) | (kept & 0x7F)


def decode_weights(word):
    """Weight word to LANES rows of eight ternary weights."""
    rows = []
    for row in range(LANES):
        weights = []
        for column in range(8):
            code = (word >> (16 * row + 2 * column)) & 3
            weights.append(1 if code == 1 else -1 if code == 3 else 0)
        rows.append(tuple(weights))
    return tuple(rows)


def decode_bytes(value, count):
    elements = []
    for index in range(count):
        byte = (value >> (8 * index)) & 0xFF
        elements.append(byte - 256 if byte & 0x80 else byte)
    return tuple(elements)


def strobe_mask(strobe):
    mask = 0
    for byte in range(4):
        if strobe >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


class ModelError(Exception):
    pass


class QueueWord:
    __slots__ = ("pass_index", "word", "last", "groups", "pending")

    def __init__(self, pass_index, word, last, elements):
        self.pass_index = pass_index
        self.word = word
        self.last = last
        self.groups = [elements[8 * group:8 * group + 8] for group in range(4)]
        self.pending = [any(group) for group in self.groups]


class PickRecord:
    __slots__ = ("pass_index", "groups", "token")

    def __init__(self, pass_index, groups, token):
        self.pass_index = pass_index
        self.groups = groups
        self.token = token


class FrameLoader:
    """Input register, frame checks and ready of one stream."""

    def __init__(self, beats_per_block):
        self.beats_per_block = beats_per_block
        self.length = 0
        self.slot = 0
        self.in_last = False
        self.reset_port()
        self.reset()

    def reset_port(self):
        self.ready = False

    def reset(self):
        self.in_valid = False
        self.open = False
        self.dropping = False
        self.count = 0
        self.write = None

    def idle(self):
        return not self.ready and not self.in_valid and self.write is None and not self.open

    def edge(self, valid, data, last, cols, vector, enable, pending):
        fire = self.ready and valid

        # The beat in the input register is checked one edge after its transfer.
        open_next = self.open
        drop_next = self.dropping
        index_next = self.count
        first = completed = error = False
        if self.in_valid and self.dropping:
            drop_next = not self.in_last
        elif self.in_valid:
            first = not self.open
            at_length = self.count == self.length * self.beats_per_block - 1
            if self.in_last or at_length:
                open_next = False
                drop_next = not self.in_last
                index_next = 0
                completed = self.in_last and at_length
                error = not completed
            else:
                open_next = True
                index_next = self.count + 1
        event_slot = self.slot

        # The beat taken at this edge gets its write request at once, and a
        # first beat takes COLS and CTRL.VECTOR as they are at this edge.
        slot_next = self.slot if open_next else vector
        self.write = (slot_next, index_next, data) if fire and not drop_next else None
        if self.ready and not open_next:
            self.length = cols
            self.slot = vector

        # While a start is pending, ready stays high only for a frame that is
        # still open after this edge.
        if fire:
            final = open_next and index_next == self.length * self.beats_per_block - 1
            open_after = not drop_next and not (last or final)
        else:
            open_after = open_next
        ready = enable and (not pending or open_after)

        self.open = open_next
        self.dropping = drop_next
        self.count = index_next
        self.in_valid = fire
        if self.ready:
            self.in_last = bool(last)
        self.ready = ready
        return first, completed, error, event_slot


class GemvModel:
    def __init__(self):
        self.cycle = 0

        # The power-up state is unknown, so both domains start in reset.
        self.core_sync = [0, 0]
        self.core_delayed = True
        self.axi_sync = [0, 0]
        self.axi_delayed = True

        self.banks = [[None] * BANK_WORDS for _ in range(BANKS)]
        self.act_sram = [[None] * ACT_WORDS for _ in range(4)]

        self.bresp = OKAY
        self.rresp = OKAY
        self.rdata = 0
        self._reset_axi_ports()
        self._reset_axi_logic()

        self.r_valid = False
        self.take_ack = [False, False]
        self.w_loader = FrameLoader(8)
        self.a_loader = FrameLoader(4)
        self.holding = [0] * LANES
        self.packer = [0] * 4
        self._reset_core_logic()
        self.job_batch = 1
        self.job_cols = COLS_RESET
        self.job_row_scales = [SCALE_ONE] * LANES
        self.job_vector_scales = [SCALE_ONE] * VECTORS

    # reset values

    def _reset_axi_ports(self):
        self.awready = False
        self.arready = False
        self.bvalid = False
        self.rvalid = False

    def _reset_axi_logic(self):
        self.start_pending = False
        self.ctrl_vector = 0
        self.ctrl_batch = 0
        self.cols = COLS_RESET
        self.vector_scales = [SCALE_ONE] * VECTORS
        self.row_scales = [SCALE_ONE] * LANES
        self.clear_pulse = 0
        self.start_error_pulse = False

    def _reset_core_logic(self):
        self.busy = False
        self.done = False
        self.final_popped = False
        self.tile_loaded = False
        self.vector_loaded = [False] * VECTORS
        self.errors = 0
        self.error_set = 0
        self.clear_seen = False

        self.w_loader.reset()
        self.a_loader.reset()

        self.issued = 0
        self.credit = 0
        self.fetch_address = None
        self.fetch_read = None
        self.queue = []
        self.reserved = False
        self.pipe = [None] * 5
        self.accumulators = [0] * LANES
        self.reader_active = False
        self.reader_row = 0
        self.reader_pass = 0
        self.stages = [None] * SCALER_STAGES
        self.buffer = []

    # ports

    def outputs(self):
        head = self.buffer[0] if self.buffer else (0, False, 0)
        return {
            "w_ready": int(self.w_loader.ready),
            "a_ready": int(self.a_loader.ready),
            "r_valid": int(self.r_valid),
            "r_last": int(head[1]),
            "r_data": head[0],
            "s_axi_awready": int(self.awready),
            "s_axi_wready": int(self.awready),
            "s_axi_bvalid": int(self.bvalid),
            "s_axi_bresp": self.bresp,
            "s_axi_arready": int(self.arready),
            "s_axi_rvalid": int(self.rvalid),
            "s_axi_rresp": self.rresp,
            "s_axi_rdata": self.rdata,
            "scan_out": 0,
        }

    def status(self):
        # The job's end shows from the cycle after its last beat is accepted,
        # one cycle before the busy and done registers change.
        value = int(self.busy and not self.final_popped) * STATUS_BUSY
        value |= int(self.done or self.final_popped) * STATUS_DONE
        value |= int(self.tile_loaded) * STATUS_TILE_LOADED
        for slot in range(VECTORS):
            value |= int(self.vector_loaded[slot]) << (4 + slot)
        value |= self.errors | self.error_set
        return value

    def step(self, inputs):
        axi_edge = self.cycle % 2 == 1

        # Reset assertion is asynchronous into each synchronizer.
        if not inputs["rst_n"]:
            self.core_sync = [0, 0]
        if not inputs["axi_rst_n"]:
            self.axi_sync = [0, 0]
        core_port_reset = not self.core_sync[1]
        core_logic_reset = self.core_delayed
        axi_port_reset = not self.axi_sync[1]
        axi_logic_reset = self.axi_delayed

        # values that cross between the domains
        core_view = {
            "busy": bool(self.status() & STATUS_BUSY),
            "status": self.status(),
            "ack": self.take_ack[0] or self.take_ack[1],
        }
        axi_view = {
            "pending": self.start_pending,
            "vector": self.ctrl_vector,
            "batch": self.ctrl_batch,
            "cols": self.cols,
            "vector_scales": list(self.vector_scales),
            "row_scales": list(self.row_scales),
            "clear": self.clear_pulse,
            "start_error": self.start_error_pulse,
        }

        if axi_edge:
            self._axi_edge(inputs, core_view, axi_port_reset, axi_logic_reset)
        self._core_edge(inputs, axi_view, core_port_reset, core_logic_reset, axi_logic_reset)

        self.core_delayed = core_port_reset
        self.core_sync = [inputs["rst_n"], self.core_sync[0]]
        if axi_edge:
            self.axi_delayed = axi_port_reset
            self.axi_sync = [inputs["axi_rst_n"], self.axi_sync[0]]
        self.cycle += 1

    # register file

    def _read_register(self, address, core):
        offset = address & 0xFFC
        if offset == CTRL:
            return OKAY, int(self.start_pending) | self.ctrl_vector << 2 | self.ctrl_batch << 4
        if offset == STATUS:
            # flags as the core holds them in the cycle of the accepting edge
            return OKAY, core["status"]
        if offset == COLS:
            return OKAY, self.cols
        if offset == INFO:
            return OKAY, LANES
        if VEC_SCALE <= offset < VEC_SCALE + 4 * VECTORS:
            return OKAY, self.vector_scales[(offset - VEC_SCALE) // 4]
        if ROW_SCALE <= offset < ROW_SCALE + 4 * LANES:
            return OKAY, self.row_scales[(offset - ROW_SCALE) // 4]
        return SLVERR, 0

    def _axi_edge(self, inputs, core, port_reset, logic_reset):
        write_fire = self.awready and inputs["s_axi_awvalid"] and inputs["s_axi_wvalid"]
        read_fire = self.arready and inputs["s_axi_arvalid"]

        # Reads see the registers from before a write at the same edge.
        if read_fire:
            self.rresp, self.rdata = self._read_register(inputs["s_axi_araddr"], core)

        pending = self.start_pending and not core["ack"]
        clear_pulse = 0
        start_error_pulse = False
        if write_fire:
            offset = inputs["s_axi_awaddr"] & 0xFFC
            data = inputs["s_axi_wdata"]
            mask = strobe_mask(inputs["s_axi_wstrb"])
            response = OKAY
            if offset == CTRL:
                if mask & 0xFF:
                    if data & 1:
                        # A refused start leaves every CTRL field as it was.
                        if core["busy"] or self.start_pending:
                            response = SLVERR
                            start_error_pulse = True
                        else:
                            pending = True
                    if response == OKAY:
                        self.ctrl_vector = (data >> 2) & 3
                        self.ctrl_batch = (data >> 4) & 3
            elif offset == STATUS:
                # the core acts on this pulse at its first edge
                clear_pulse = data & mask & STATUS_W1C
            elif offset == COLS:
                # The range check applies to the whole word after the strobes.
                value = (self.cols & ~mask) | (data & mask)
                if 1 <= value <= 64:
                    self.cols = value
                else:
                    response = SLVERR
            elif VEC_SCALE <= offset < VEC_SCALE + 4 * VECTORS:
                index = (offset - VEC_SCALE) // 4
                self.vector_scales[index] = ((self.vector_scales[index] & ~mask) | (data & mask)) & 0xFFFF
            elif ROW_SCALE <= offset < ROW_SCALE + 4 * LANES:
                index = (offset - ROW_SCALE) // 4
                self.row_scales[index] = ((self.row_scales[index] & ~mask) | (data & mask)) & 0xFFFF
            else:
                response = SLVERR
            self.bresp = response

        self.start_pending = pending
        self.clear_pulse = clear_pulse
        self.start_error_pulse = start_error_pulse

        # Ready is low at rest and rises for one cycle. A response still waiting
        # (the registered valid) blocks the next request.
        awready = (inputs["s_axi_awvalid"] and inputs["s_axi_wvalid"] and not self.awready
                   and not self.bvalid and not logic_reset)
        arready = inputs["s_axi_arvalid"] and not self.arready and not self.rvalid and not logic_reset
        if write_fire:
            bvalid = True
        else:
            bvalid = self.bvalid and not inputs["s_axi_bready"]
        if read_fire:
            rvalid = True
        else:
            rvalid = self.rvalid and not inputs["s_axi_rready"]
        self.awready = bool(awready)
        self.arready = bool(arready)
        self.bvalid = bool(bvalid)
        self.rvalid = bool(rvalid)

        if logic_reset:
            self._reset_axi_logic()
        if port_reset:
            self._reset_axi_ports()

    # core

    def _fetch_read(self):
        if self.fetch_address is None:
            return None
        pass_index, word = self.fetch_address
        pair = 2 * (pass_index // 2)
        address = (pass_index % 2) * 128 + word
        low = self.act_sram[pair][address]
        high = self.act_sram[pair + 1][address]
        if low is None or high is None:
            raise ModelError("cycle %d: read of unwritten activation word %d of vector %d"
                             % (self.cycle, word, pass_index))
        last = word == 2 * self.job_cols - 1
        return QueueWord(pass_index, word, last, low + high)

    def _write_srams(self):
        if self.w_loader.write is not None:
            _, beat, data = self.w_loader.write
            self.banks[beat % BANKS][beat // BANKS] = decode_weights(data)
        if self.a_loader.write is not None:
            slot, beat, data = self.a_loader.write
            sram = 2 * (slot // 2) + beat % 2
            self.act_sram[sram][(slot % 2) * 128 + beat // 2] = decode_bytes(data, 16)

    def _select(self):
        picks = []
        token = False
        retired = 0
        if not self.queue:
            return None, 0

        current = self.queue[0].pass_index
        window = []
        for entry in self.queue[:WINDOW_WORDS]:
            if entry.pass_index != current:
                break
            window.append(entry)

        pending = [(index, group) for index, entry in enumerate(window)
                   for group in range(4) if entry.pending[group]]
        if pending:
            picks.append(pending[0])
            if len(pending) > 1:
                first = 4 * window[pending[0][0]].word + pending[0][1]
                second = 4 * window[pending[1][0]].word + pending[1][1]
                if first % BANKS != second % BANKS:
                    picks.append(pending[1])

        left = len(pending) - len(picks)
        token = any(entry.last for entry in window) and left == 0 and not self.reserved

        groups = []
        for index, group in picks:
            entry = window[index]
            groups.append((4 * entry.word + group, entry.groups[group]))
            entry.pending[group] = False

        for entry in window:
            if any(entry.pending):
                break
            if entry.last and not token:
                break
            retired += 1

        if not picks and not token:
            return None, retired
        return PickRecord(current, groups, token), retired

    def _lane_update(self, record):
        sums = [0] * LANES
        for group, activations in record.groups:
            rows = self.banks[group % BANKS][group // BANKS]
            if rows is None:
                raise ModelError("cycle %d: read of unwritten weight group %d" % (self.cycle, group))
            for row in range(LANES):
                weights = rows[row]
                sums[row] += sum(weight * value for weight, value in zip(weights, activations) if weight)
        if record.token:
            self.holding = [self.accumulators[row] + sums[row] for row in range(LANES)]
            self.accumulators = [0] * LANES
            self.reader_active = True
            self.reader_row = 0
            self.reader_pass = record.pass_index
        else:
            self.accumulators = [self.accumulators[row] + sums[row] for row in range(LANES)]

    def _core_edge(self, inputs, axi, port_reset, logic_reset, axi_hold):
        r_fire = self.r_valid and inputs["r_ready"]

        # start take
        # A stream that is dropping beats does not hold a start back. A take
        # at the first edge of a core reset is acknowledged all the same,
        # because the acknowledge register is not reset.
        take = (axi["pending"] and not self.busy and not logic_reset and not axi_hold
                and not any(self.take_ack) and self.w_loader.idle() and self.a_loader.idle())

        # SRAM reads and writes
        fetch_read = self._fetch_read()
        self._write_srams()

        # loaders
        enable = not self.busy and not logic_reset and not axi_hold
        w_opened, w_completed, w_error, _ = self.w_loader.edge(
            inputs["w_valid"], inputs["w_data"], inputs["w_last"], axi["cols"], 0,
            enable, axi["pending"])
        a_opened, a_completed, a_error, a_slot = self.a_loader.edge(
            inputs["a_valid"], inputs["a_data"], inputs["a_last"], axi["cols"], axi["vector"],
            enable, axi["pending"])

        # fetch
        total = self.job_batch * 2 * self.job_cols
        issue = self.busy and self.issued < total and self.credit < QUEUE_WORDS
        fetch_address = None
        if issue:
            fetch_address = divmod(self.issued, 2 * self.job_cols)

        # selector
        record, retired = self._select()
        queue = self.queue[retired:]
        if self.fetch_read is not None:
            queue.append(self.fetch_read)
        if len(queue) > QUEUE_WORDS:
            raise ModelError("cycle %d: word queue overflow" % self.cycle)
        credit = self.credit + int(issue) - retired
        reserved = self.reserved or (record is not None and record.token)

        # scaler and packer
        beat = None
        if len(self.buffer) < 2:
            finished = self.stages[-1]
            if finished is not None:
                pass_index, row, value = finished
                self.packer[row % 4] = value
                if row % 4 == 3 or row == LANES - 1:
                    data = 0
                    for field in range(4):
                        data |= self.packer[field] << (16 * field)
                    beat = (data, row // 4 == BEATS_PER_PASS - 1, pass_index)
                    self.packer = [0] * 4
            read = None
            if self.reader_active:
                row = self.reader_row
                value = bf16_result(self.holding[row], self.job_row_scales[row],
                                    self.job_vector_scales[self.reader_pass])
                read = (self.reader_pass, row, value)
                self.reader_row += 1
                if row == LANES - 1:
                    self.reader_active = False
                    reserved = False
            self.stages = [read] + self.stages[:-1]

        # The scaler has read the holding registers above, before a token
        # arriving at this edge overwrites them.
        applied = self.pipe[-1]
        self.pipe = [record] + self.pipe[:-1]
        if applied is not None:
            self._lane_update(applied)

        # result buffer
        buffer = list(self.buffer)
        job_complete = False
        if r_fire:
            head = buffer.pop(0)
            job_complete = head[1] and head[2] == self.job_batch - 1
        if beat is not None:
            buffer.append(beat)

        # status flags
        # Pulses from the register file last two clk cycles and act once, at
        # the first edge. An error event is held for a cycle before it joins
        # its flag, so a clear at the event's edge or the next one loses.
        clear = axi["clear"] if axi["clear"] and not self.clear_seen else 0
        self.clear_seen = bool(axi["clear"])

        if take:
            self.done = False
        elif self.final_popped:
            self.done = True
        elif clear & STATUS_DONE:
            self.done = False
        if take:
            self.busy = True
        elif self.final_popped:
            self.busy = False
        self.final_popped = job_complete

        if w_opened:
            self.tile_loaded = False
        if w_completed:
            self.tile_loaded = True
        if a_opened:
            self.vector_loaded[a_slot] = False
        if a_completed:
            self.vector_loaded[a_slot] = True
        self.errors = self.error_set | (self.errors & ~clear)
        self.error_set = (int(w_error) * STATUS_WEIGHT_ERROR | int(a_error) * STATUS_ACT_ERROR
                          | int(axi["start_error"]) * STATUS_START_ERROR)

        self.take_ack = [take, self.take_ack[0]]

        # job parameters
        if take:
            self.job_batch = axi["batch"] + 1
            self.job_cols = axi["cols"]
            self.job_row_scales = axi["row_scales"]
            self.job_vector_scales = axi["vector_scales"]
            self.issued = 0
        elif issue:
            self.issued += 1

        self.credit = credit
        self.fetch_read = fetch_read
        self.fetch_address = fetch_address
        self.queue = queue
        self.reserved = reserved
        self.buffer = buffer

        if logic_reset:
            self._reset_core_logic()
        if port_reset:
            self.w_loader.reset_port()
            self.a_loader.reset_port()
        self.r_valid = bool(self.buffer) and not port_reset


def run_job(tile, vectors, cols, row_scales=None, vector_scales=None, r_ready=None, seed=1):
    """Load a tile and vectors, run one job and collect its result beats.

    tile holds LANES rows of 64 * cols ternary weights and vectors holds one
    list of 64 * cols INT8 activations for each vector of the batch. r_ready
    is a function of the cycle count from the start write, or None for high.
    Returns the accepted beats as (cycle, r_data, r_last) and the cycle count
    from the first clk edge after the START write to the last accepted beat.
    """
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from workload import Bench, job_program

    bench = Bench(seed)
    result = {}
    bench.run(job_program(bench, tile, vectors, cols, row_scales, vector_scales, r_ready, result))
    return result


def random_tile(rng, cols):
    return [[rng.choice((-1, 0, 1)) for _ in range(64 * cols)] for _ in range(LANES)]


def random_vector(rng, cols, zero_fraction):
    groups = 8 * cols
    zero_groups = set(rng.sample(range(groups), int(groups * zero_fraction)))
    vector = []
    for group in range(groups):
        if group in zero_groups:
            vector.extend([0] * 8)
        else:
            values = [rng.randint(-128, 127) for _ in range(8)]
            if not any(values):
                values[0] = 1
            vector.extend(values)
    return vector


def throughput(seed):
    """Dense and half-zero full tile against one vector, in cycles."""
    rng = random.Random(seed)
    tile = random_tile(rng, 64)
    dense = run_job(tile, [random_vector(rng, 64, 0.0)], 64, seed=seed)
    sparse = run_job(tile, [random_vector(rng, 64, 0.5)], 64, seed=seed)
    return dense["cycles"], sparse["cycles"]


def main():
    print("seed  dense  half_zero")
    figures = []
    for seed in range(1, 21):
        dense, sparse = throughput(seed)
        figures.append((dense, sparse))
        print("%4d  %5d  %9d" % (seed, dense, sparse))
    dense_all = [figure[0] for figure in figures]
    sparse_all = [figure[1] for figure in figures]
    print("FIGURE dense_tile_cycles %d" % max(dense_all))
    print("FIGURE sparse_tile_cycles mean %.1f min %d max %d"
          % (sum(sparse_all) / len(sparse_all), min(sparse_all), max(sparse_all)))


if __name__ == "__main__":
    main()
