#!/usr/bin/env python3
"""Sustained workload for gemv_engine as a per-cycle stimulus, with the model's port trace."""

import argparse
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gemv_model import (  # noqa: E402
    CTRL, STATUS, COLS, INFO, VEC_SCALE, ROW_SCALE, LANES, VECTORS, BEATS_PER_PASS,
    STATUS_BUSY, STATUS_DONE, STATUS_WEIGHT_ERROR, STATUS_ACT_ERROR,
    STATUS_START_ERROR, OKAY, SLVERR, INPUTS, OUTPUTS, GemvModel, random_tile, random_vector,
)

MAX_COLUMNS = 4096


def reference_bf16(row_sum, row_scale, vector_scale):
    """BF16 rule of the specification, worked with exact fractions."""
    def value(scale):
        exponent = (scale >> 7) & 0xFF
        if exponent == 0xFF:
            return None
        if exponent == 0:
            return Fraction(0)
        magnitude = Fraction(0x80 | (scale & 0x7F), 0x80) * Fraction(2) ** (exponent - 127)
        return -magnitude if scale & 0x8000 else magnitude

    row, vector = value(row_scale), value(vector_scale)
    if row is None or vector is None:
        return 0x7FC0
    if row_sum == 0 or row == 0 or vector == 0:
        return 0x0000

    product = row_sum * row * vector
    sign = 0x8000 if product < 0 else 0
    magnitude = abs(product)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    significand = round(magnitude / Fraction(2) ** (exponent - 7))
    if significand == 256:
        significand = 128
        exponent += 1
    if exponent < -126:
        return sign
    if exponent > 127:
        return sign | 0x7F80
    return sign | ((exponent + 127) << 7) | (significand - 128)


def weight_beats(tile, cols):
    beats = []
    for group in range(8 * cols):
        word = 0
        for row in range(LANES):
            for column in range(8):
                weight = tile[row][8 * group + column]
                code = {0: 0, 1: 1, -1: 3}[weight]
                word |= code << (16 * row + 2 * column)
        beats.append(word)
    return beats


def activation_beats(vector, cols):
    beats = []
    for beat in range(4 * cols):
        word = 0
        for index in range(16):
            word |= (vector[16 * beat + index] & 0xFF) << (8 * index)
        beats.append(word)
    return beats


class Request:
    def __init__(self, kind, address, data=0, strobe=0xF):
        self.kind = kind
        self.address = address
        self.data = data
        self.strobe = strobe
        self.done = False
        self.aborted = False
        self.response = None
        self.read_data = None
        self.accept_cycle = None


class AxiWriter:
    def __init__(self, bench):
        self.bench = bench
        self.queue = []
        self.current = None
        self.phase = None
        self.abort_requested = False
        self.bready_chance = 1.0

    def drive(self):
        bench = self.bench
        if bench.cycle % 2:
            return
        before_in, before_out = bench.previous_inputs, bench.previous_outputs
        inputs = bench.inputs

        if self.abort_requested:
            if self.current is not None:
                self.current.aborted = True
                self.current.done = True
            self.current = None
            self.phase = None
            self.abort_requested = False
            inputs["s_axi_awvalid"] = 0
            inputs["s_axi_wvalid"] = 0

        if self.phase == "address" and before_out["s_axi_awready"] and before_in["s_axi_awvalid"]:
            self.current.accept_cycle = bench.cycle - 1
            inputs["s_axi_awvalid"] = 0
            inputs["s_axi_wvalid"] = 0
            self.phase = "response"
        elif self.phase == "response" and before_out["s_axi_bvalid"] and before_in["s_axi_bready"]:
            self.current.response = before_out["s_axi_bresp"]
            self.current.done = True
            self.current = None
            self.phase = None

        if self.current is None and self.queue:
            self.current = self.queue.pop(0)
            self.phase = "address"
            inputs["s_axi_awaddr"] = self.current.address
            inputs["s_axi_wdata"] = self.current.data
            inputs["s_axi_wstrb"] = self.current.strobe
            inputs["s_axi_awvalid"] = 1
            inputs["s_axi_wvalid"] = 1

        inputs["s_axi_bready"] = int(bench.rng.random() < self.bready_chance)


class AxiReader:
    def __init__(self, bench):
        self.bench = bench
        self.queue = []
        self.current = None
        self.phase = None
        self.abort_requested = False
        self.rready_chance = 1.0

    def drive(self):
        bench = self.bench
        if bench.cycle % 2:
            return
        before_in, before_out = bench.previous_inputs, bench.previous_outputs
        inputs = bench.inputs

        if self.abort_requested:
            if self.current is not None:
                self.current.aborted = True
                self.current.done = True
            self.current = None
            self.phase = None
            self.abort_requested = False
            inputs["s_axi_arvalid"] = 0

        if self.phase == "address" and before_out["s_axi_arready"] and before_in["s_axi_arvalid"]:
            self.current.accept_cycle = bench.cycle - 1
            inputs["s_axi_arvalid"] = 0
            self.phase = "response"
        elif self.phase == "response" and before_out["s_axi_rvalid"] and before_in["s_axi_rready"]:
            self.current.response = before_out["s_axi_rresp"]
            self.current.read_data = before_out["s_axi_rdata"]
            self.current.done = True
            self.current = None
            self.phase = None

        if self.current is None and self.queue:
            self.current = self.queue.pop(0)
            self.phase = "address"
            inputs["s_axi_araddr"] = self.current.address
            inputs["s_axi_arvalid"] = 1

        inputs["s_axi_rready"] = int(bench.rng.random() < self.rready_chance)


class Frame:
    def __init__(self, beats, gap_chance):
        self.beats = beats
        self.gap_chance = gap_chance
        self.sent = 0
        self.done = False
        self.first_accept = None


class StreamSource:
    def __init__(self, bench, prefix):
        self.bench = bench
        self.prefix = prefix
        self.frames = []
        self.presenting = False

    def idle(self):
        return not self.frames

    def abort(self):
        for frame in self.frames:
            frame.done = True
        self.frames = []
        self.presenting = False
        self.bench.inputs[self.prefix + "_valid"] = 0

    def drive(self):
        bench = self.bench
        valid, ready = self.prefix + "_valid", self.prefix + "_ready"
        if self.presenting and bench.previous_inputs[valid] and bench.previous_outputs[ready]:
            frame = self.frames[0]
            if frame.first_accept is None:
                frame.first_accept = bench.cycle - 1
            frame.sent += 1
            self.presenting = False
            if frame.sent == len(frame.beats):
                frame.done = True
                self.frames.pop(0)

        if not self.presenting and self.frames:
            frame = self.frames[0]
            if bench.rng.random() >= frame.gap_chance:
                data, last = frame.beats[frame.sent]
                bench.inputs[self.prefix + "_data"] = data
                bench.inputs[self.prefix + "_last"] = int(last)
                self.presenting = True
        bench.inputs[valid] = int(self.presenting)


class Truth:
    """What the bench knows to be in the tile and in each vector slot."""

    def __init__(self):
        self.columns = [None] * MAX_COLUMNS
        self.vectors = [[None] * MAX_COLUMNS for _ in range(VECTORS)]

    def write_tile(self, tile, beats):
        for column in range(8 * beats):
            self.columns[column] = tuple(tile[row][column] for row in range(LANES))

    def write_vector(self, slot, vector, beats):
        for element in range(16 * beats):
            self.vectors[slot][element] = vector[element]

    def forget(self):
        self.columns = [None] * MAX_COLUMNS
        self.vectors = [[None] * MAX_COLUMNS for _ in range(VECTORS)]

    def expected(self, batch, cols, row_scales, vector_scales):
        width = 64 * cols
        columns = self.columns[:width]
        if any(column is None for column in columns):
            return None
        passes = []
        for slot in range(batch):
            vector = self.vectors[slot][:width]
            if any(value is None for value in vector):
                return None
            beats = []
            fields = []
            for row in range(LANES):
                row_sum = sum(columns[column][row] * vector[column] for column in range(width))
                fields.append(reference_bf16(row_sum, row_scales[row], vector_scales[slot]))
            fields += [0] * (4 * BEATS_PER_PASS - LANES)
            for beat in range(BEATS_PER_PASS):
                data = 0
                for field in range(4):
                    data |= fields[4 * beat + field] << (16 * field)
                beats.append((data, beat == BEATS_PER_PASS - 1))
            passes.append(beats)
        return passes


class Bench:
    def __init__(self, seed, record=False):
        self.model = GemvModel()
        self.rng = random.Random(seed)
        self.record = record
        self.inputs = {name: 0 for name, _ in INPUTS}
        self.previous_inputs = dict(self.inputs)
        self.outputs = self.model.outputs()
        self.previous_outputs = dict(self.outputs)
        self.cycle = 0
        self.stimulus = []
        self.trace = []

        self.writer = AxiWriter(self)
        self.reader = AxiReader(self)
        self.weights = StreamSource(self, "w")
        self.activations = StreamSource(self, "a")
        self.r_ready = lambda cycle: 1
        self.accepted = []

        self.truth = Truth()
        self.config = {"cols": 64, "vector": 0, "batch": 0,
                       "row_scales": [0x3F80] * LANES, "vector_scales": [0x3F80] * VECTORS}
        self.job = None
        self.start_config = None
        self.jobs_checked = 0
        self.jobs_unchecked = 0
        self.jobs_aborted = 0
        self.log = []

    # cycle loop

    def run(self, program, limit=2_000_000):
        for _ in range(limit):
            self.outputs = self.model.outputs()
            try:
                next(program)
            except StopIteration:
                return
            self.writer.drive()
            self.reader.drive()
            self.weights.drive()
            self.activations.drive()
            self.inputs["r_ready"] = int(self.r_ready(self.cycle))

            if self.record:
                self.stimulus.append(dict(self.inputs))
                self.trace.append(self.outputs)

            busy_before = self.model.busy
            self.model.step(self.inputs)
            if self.outputs["r_valid"] and self.inputs["r_ready"]:
                self.accepted.append((self.cycle, self.outputs["r_data"], self.outputs["r_last"]))
                if self.job is not None:
                    self.job["beats"].append(self.accepted[-1])
            if not busy_before and self.model.busy:
                self._job_taken()
            elif busy_before and not self.model.busy:
                self._job_ended()

            self.previous_inputs = dict(self.inputs)
            self.previous_outputs = self.outputs
            self.cycle += 1
        raise RuntimeError("workload did not finish in %d cycles" % limit)

    def _job_taken(self):
        model = self.model
        if self.start_config is not None:
            config, self.start_config = self.start_config, None
            taken = {"batch": model.job_batch, "cols": model.job_cols,
                     "row_scales": model.job_row_scales, "vector_scales": model.job_vector_scales}
            for key, value in taken.items():
                if config[key] != value:
                    raise AssertionError("cycle %d: job took %s = %s, written %s"
                                         % (self.cycle, key, value, config[key]))
        self.job = {
            "take": self.cycle,
            "batch": model.job_batch,
            "cols": model.job_cols,
            "expected": self.truth.expected(model.job_batch, model.job_cols,
                                            model.job_row_scales, model.job_vector_scales),
            "beats": [],
        }

    def _job_ended(self):
        job, self.job = self.job, None
        if not self.model.done:
            self.jobs_aborted += 1
            self.log.append("cycle %d: job taken at %d aborted by a core reset" % (self.cycle, job["take"]))
            return
        if job["expected"] is None:
            self.jobs_unchecked += 1
            self.log.append("cycle %d: job taken at %d ran on data the bench does not know"
                            % (self.cycle, job["take"]))
            return
        got = [(data, bool(last)) for _, data, last in job["beats"]]
        want = [beat for beats in job["expected"] for beat in beats]
        if got != want:
            for index, (mine, theirs) in enumerate(zip(got, want)):
                if mine != theirs:
                    raise AssertionError("job taken at cycle %d: beat %d is %016x, expected %016x"
                                         % (job["take"], index, mine[0], theirs[0]))
            raise AssertionError("job taken at cycle %d: %d beats, expected %d"
                                 % (job["take"], len(got), len(want)))
        self.jobs_checked += 1
        self.log.append("cycle %d: job taken at %d, batch %d, %d column blocks, results match"
                        % (self.cycle, job["take"], job["batch"], job["cols"]))

    # program helpers

    def wait(self, cycles):
        for _ in range(cycles):
            yield

    def wait_until(self, condition, limit=100_000):
        for _ in range(limit):
            if condition():
                return
            yield
        raise RuntimeError("cycle %d: condition not met in %d cycles" % (self.cycle, limit))

    def write_async(self, address, data, strobe=0xF):
        request = Request("write", address, data, strobe)
        self.writer.queue.append(request)
        return request

    def read_async(self, address):
        request = Request("read", address)
        self.reader.queue.append(request)
        return request

    def write(self, address, data, strobe=0xF, expect=OKAY):
        request = self.write_async(address, data, strobe)
        yield from self.wait_until(lambda: request.done)
        if not request.aborted and expect is not None and request.response != expect:
            raise AssertionError("cycle %d: write of %08x to %03x answered %d"
                                 % (self.cycle, data, address, request.response))
        self._track_write(request, address, data, strobe)
        return request

    def read(self, address):
        request = self.read_async(address)
        yield from self.wait_until(lambda: request.done)
        return request

    def _track_write(self, request, address, data, strobe):
        if request.aborted or request.response != OKAY or strobe != 0xF:
            return
        if address == CTRL:
            self.config["vector"] = (data >> 2) & 3
            self.config["batch"] = (data >> 4) & 3
        elif address == COLS:
            self.config["cols"] = data
        elif VEC_SCALE <= address < VEC_SCALE + 4 * VECTORS:
            self.config["vector_scales"][(address - VEC_SCALE) // 4] = data & 0xFFFF
        elif ROW_SCALE <= address < ROW_SCALE + 4 * LANES:
            self.config["row_scales"][(address - ROW_SCALE) // 4] = data & 0xFFFF

    def wait_status(self, mask, value, interval=16, limit=400):
        for _ in range(limit):
            request = yield from self.read(STATUS)
            if not request.aborted and request.read_data & mask == value:
                return request.read_data
            yield from self.wait(interval)
        raise RuntimeError("cycle %d: STATUS never reached %x under mask %x" % (self.cycle, value, mask))

    def ctrl(self, vector=None, batch=None, start=False):
        vector = self.config["vector"] if vector is None else vector
        batch = self.config["batch"] if batch is None else batch
        return int(start) | vector << 2 | batch << 4

    def configure(self, cols, row_scales, vector_scales):
        yield from self.write(COLS, cols)
        for row in range(LANES):
            yield from self.write(ROW_SCALE + 4 * row, row_scales[row])
        for slot in range(VECTORS):
            yield from self.write(VEC_SCALE + 4 * slot, vector_scales[slot])

    # frames

    def send_tile(self, tile, cols, fault=None, gap_chance=0.0):
        beats = weight_beats(tile, cols)
        frame_beats, written = self._frame_beats(beats, fault)
        self.truth.write_tile(tile, written)
        frame = Frame(frame_beats, gap_chance)
        self.weights.frames.append(frame)
        return frame

    def send_vector(self, slot, vector, cols, fault=None, gap_chance=0.0):
        """CTRL.VECTOR must already name the slot."""
        beats = activation_beats(vector, cols)
        frame_beats, written = self._frame_beats(beats, fault)
        self.truth.write_vector(slot, vector, written)
        frame = Frame(frame_beats, gap_chance)
        self.activations.frames.append(frame)
        return frame

    def _frame_beats(self, beats, fault):
        if fault is None:
            return [(beat, index == len(beats) - 1) for index, beat in enumerate(beats)], len(beats)
        if fault == "early":
            cut = len(beats) // 2
            return [(beat, index == cut - 1) for index, beat in enumerate(beats[:cut])], cut
        if fault == "late":
            extra = [(beats[index], index == 2) for index in range(3)]
            return [(beat, False) for beat in beats] + extra, len(beats)
        raise ValueError(fault)

    def load(self, tile, vectors, cols, gap_chance=0.0):
        """A weight frame and the vector frames in turn, both streams at once."""
        yield from self.write(CTRL, self.ctrl(vector=0))
        self.send_tile(tile, cols, gap_chance=gap_chance)
        for slot, vector in sorted(vectors.items()):
            if self.config["vector"] != slot:
                yield from self.write(CTRL, self.ctrl(vector=slot))
            frame = self.send_vector(slot, vector, cols, gap_chance=gap_chance)
            # CTRL.VECTOR is copied at the first beat, so the next write may follow it
            yield from self.wait_until(lambda: frame.first_accept is not None)
            yield from self.wait(3)
        yield from self.wait_until(lambda: self.weights.idle() and self.activations.idle())

    def start(self, batch):
        yield from self.write(STATUS, STATUS_DONE)
        self.start_config = dict(self.config, batch=batch, row_scales=list(self.config["row_scales"]),
                                 vector_scales=list(self.config["vector_scales"]))
        request = yield from self.write(CTRL, self.ctrl(batch=batch - 1, start=True))
        return request

    # resets

    def core_reset(self, cycles=2):
        self.inputs["rst_n"] = 0
        yield
        # The beat offered in the first cycle may still be taken, then the sender stops.
        if not (self.weights.idle() and self.activations.idle()):
            self.truth.forget()
        self.weights.abort()
        self.activations.abort()
        for _ in range(cycles - 1):
            yield
        self.inputs["rst_n"] = 1

    def axi_reset(self, cycles=4):
        self.inputs["axi_rst_n"] = 0
        self.writer.abort_requested = True
        self.reader.abort_requested = True
        for _ in range(cycles):
            yield
        self.inputs["axi_rst_n"] = 1
        self.config.update({"cols": 64, "vector": 0, "batch": 0,
                            "row_scales": [0x3F80] * LANES, "vector_scales": [0x3F80] * VECTORS})

    def power_up(self):
        self.inputs["rst_n"] = 0
        self.inputs["axi_rst_n"] = 0
        yield from self.wait(8)
        self.inputs["rst_n"] = 1
        self.inputs["axi_rst_n"] = 1
        yield from self.wait_until(lambda: self.outputs["w_ready"])


def job_program(bench, tile, vectors, cols, row_scales, vector_scales, r_ready, result):
    row_scales = row_scales or [0x3F80] * LANES
    vector_scales = vector_scales or [0x3F80] * VECTORS
    yield from bench.power_up()
    yield from bench.configure(cols, row_scales, list(vector_scales) + [0x3F80] * (VECTORS - len(vector_scales)))
    yield from bench.load(tile, dict(enumerate(vectors)), cols)
    yield from bench.wait(4)

    first = len(bench.accepted)
    request = bench.write_async(CTRL, bench.ctrl(batch=len(vectors) - 1, start=True))
    yield from bench.wait_until(lambda: request.accept_cycle is not None)
    begin = request.accept_cycle + 1
    if r_ready is not None:
        bench.r_ready = lambda cycle: r_ready(cycle - begin)
    yield from bench.wait_until(lambda: not bench.model.busy and bench.model.done)
    beats = bench.accepted[first:]
    result["beats"] = beats
    result["cycles"] = beats[-1][0] - begin
    result["checked"] = bench.jobs_checked == 1


def sustained_program(bench):
    rng = bench.rng
    yield from bench.power_up()

    # registers
    info = yield from bench.read(INFO)
    assert info.read_data == LANES
    yield from bench.write(INFO, 1, expect=SLVERR)
    yield from bench.write(COLS, 0, expect=SLVERR)
    yield from bench.write(COLS, 65, expect=SLVERR)
    bad = yield from bench.read(0x010)
    assert bad.response == SLVERR and bad.read_data == 0
    yield from bench.write(0x0C0, 0x1234, expect=SLVERR)
    yield from bench.write(CTRL, 0x100)
    row_scales = [0x3C00 + rng.randrange(0x300) for _ in range(LANES)]
    vector_scales = [0x3D00 + rng.randrange(0x200) for _ in range(VECTORS)]
    yield from bench.configure(64, row_scales, vector_scales)

    # byte strobes and a read meeting a write
    yield from bench.write(ROW_SCALE + 12, 0x0000FF00 | (row_scales[3] & 0xFF), strobe=0x1)
    write = bench.write_async(VEC_SCALE, 0x3F00)
    read = bench.read_async(VEC_SCALE)
    yield from bench.wait_until(lambda: write.done and read.done)
    assert write.accept_cycle == read.accept_cycle and read.read_data == vector_scales[0]
    bench.config["vector_scales"][0] = 0x3F00
    yield from bench.write(VEC_SCALE, vector_scales[0])
    bench.config["vector_scales"][0] = vector_scales[0]

    # first tile, four vectors, two of them half zero
    bench.writer.bready_chance = 0.7
    bench.reader.rready_chance = 0.7
    tile = random_tile(rng, 64)
    vectors = {slot: random_vector(rng, 64, 0.5 if slot >= 2 else 0.0) for slot in range(VECTORS)}
    yield from bench.load(tile, vectors, 64, gap_chance=0.1)
    yield from bench.wait_status(0xF4, 0xF4)

    bench.r_ready = lambda cycle: int(rng.random() < 0.8)
    yield from bench.start(4)
    yield from bench.write(CTRL, bench.ctrl(start=True), expect=SLVERR)
    for row in range(0, LANES, 5):
        yield from bench.write(ROW_SCALE + 4 * row, 0x3F80 + row)
    yield from bench.wait_status(STATUS_BUSY | STATUS_DONE, STATUS_DONE)
    status = yield from bench.read(STATUS)
    assert status.read_data & STATUS_START_ERROR
    yield from bench.write(STATUS, STATUS_DONE | STATUS_START_ERROR)
    yield from bench.wait_status(STATUS_DONE | STATUS_START_ERROR, 0)

    # reload every slot with half-zero data that clears bits, batch 2
    tile = random_tile(rng, 64)
    for slot in range(VECTORS):
        vectors[slot] = [value & rng.choice((0x0F, 0x70, 0x81)) if value else 0
                         for value in random_vector(rng, 64, 0.5)]
        vectors[slot] = [value - 256 if value > 127 else value for value in vectors[slot]]
    yield from bench.load(tile, vectors, 64)
    yield from bench.wait_status(0xF4, 0xF4)
    hold_until = bench.cycle + 600
    bench.r_ready = lambda cycle: int(cycle >= hold_until)
    yield from bench.start(2)
    yield from bench.wait_status(STATUS_BUSY | STATUS_DONE, STATUS_DONE)

    # short tiles: the scaler and the holding reservation set the pace
    bench.r_ready = lambda cycle: 1
    yield from bench.write(COLS, 1)
    short_tile = random_tile(rng, 1)
    short_vectors = {slot: random_vector(rng, 1, 0.0) for slot in range(VECTORS)}
    yield from bench.load(short_tile, short_vectors, 1)
    yield from bench.start(4)
    yield from bench.wait_status(STATUS_BUSY | STATUS_DONE, STATUS_DONE)
    yield from bench.write(COLS, 2)
    short_tile = random_tile(rng, 2)
    short_vectors = {slot: random_vector(rng, 2, 0.5) for slot in range(VECTORS)}
    yield from bench.load(short_tile, short_vectors, 2)
    bench.r_ready = lambda cycle: int(rng.random() < 0.5)
    yield from bench.start(4)
    yield from bench.wait_status(STATUS_BUSY | STATUS_DONE, STATUS_DONE)

    # pairing across passes, an all-zero vector and the BF16 edge cases
    yield from bench.write(COLS, 1)
    edge_tile = random_tile(rng, 1)
    for column in range(8):
        edge_tile[0][column] = 1 if column < 5 else 0
        edge_tile[1][column] = 1 if column in (0, 1, 5) else 0
        edge_tile[2][column] = -1 if column < 5 else 0
        edge_tile[3][column] = 1 if column < 5 else 0
    first_vector = [0] * 64
    first_vector[56:64] = [127, 127, 127, 127, 3, 1, 0, 0]
    second_vector = [0] * 64
    second_vector[0:8] = [127, 127, 127, 127, 3, 1, 0, 0]
    edge_vectors = {0: first_vector, 1: second_vector, 2: [0] * 64, 3: random_vector(rng, 1, 0.0)}
    for column in range(8):
        edge_tile[0][56 + column] = edge_tile[0][column]
        edge_tile[1][56 + column] = edge_tile[1][column]
        edge_tile[2][56 + column] = edge_tile[2][column]
        edge_tile[3][56 + column] = edge_tile[3][column]
    yield from bench.load(edge_tile, edge_vectors, 1)
    special = [0x0080, 0x0080, 0x0080, 0x8080, 0x7FC1, 0x7F80, 0x0001, 0x7F00,
               0xFF80, 0x3F80, 0x4000, 0xBF80, 0x0000, 0x8000, 0x7F7F, 0x0100]
    for row in range(LANES):
        yield from bench.write(ROW_SCALE + 4 * row, special[row])
    for slot, scale in enumerate((0x3B00, 0x3B00, 0x3F80, 0x7F00)):
        yield from bench.write(VEC_SCALE + 4 * slot, scale)
    yield from bench.start(4)
    yield from bench.wait_status(STATUS_BUSY | STATUS_DONE, STATUS_DONE)

    # frame faults, then good frames
    yield from bench.write(COLS, 4)
    yield from bench.write(CTRL, bench.ctrl(vector=1))
    bench.send_tile(random_tile(rng, 4), 4, fault="early")
    bench.send_vector(1, random_vector(rng, 4, 0.3), 4, fault="late")
    yield from bench.wait_until(lambda: bench.weights.idle() and bench.activations.idle())
    yield from bench.wait_status(STATUS_WEIGHT_ERROR | STATUS_ACT_ERROR | 0x24,
                                 STATUS_WEIGHT_ERROR | STATUS_ACT_ERROR)
    yield from bench.write(STATUS, STATUS_WEIGHT_ERROR | STATUS_ACT_ERROR)
    tile = random_tile(rng, 4)
    vectors = {slot: random_vector(rng, 4, 0.5) for slot in range(2)}
    yield from bench.load(tile, vectors, 4)

    # start written while a frame is open
    tile = random_tile(rng, 4)
    frame = bench.send_tile(tile, 4, gap_chance=0.5)
    yield from bench.wait_until(lambda: frame.sent >= 6)
    yield from bench.start(2)
    yield from bench.wait_status(STATUS_BUSY | STATUS_DONE, STATUS_DONE)

    # Start pending across back-to-back frames, with a frame waiting on the
    # other stream. The frames repeat loaded data, so the job's inputs stay.
    if bench.config["vector"] != 1:
        yield from bench.write(CTRL, bench.ctrl(vector=1))
    frame = bench.send_vector(1, vectors[1], 4, gap_chance=0.5)
    bench.send_vector(1, vectors[1], 4)
    yield from bench.wait_until(lambda: frame.sent >= 2)
    yield from bench.start(2)
    assert not frame.done, "the start was written after the frame closed"
    bench.send_tile(tile, 4)
    yield from bench.wait_status(STATUS_BUSY | STATUS_DONE, STATUS_DONE)
    yield from bench.wait_until(lambda: bench.weights.idle() and bench.activations.idle())

    # Start pending while a frame runs past its length. The extra beats are
    # dropped after the job.
    frame = bench.send_vector(1, vectors[1], 4, fault="late", gap_chance=0.5)
    yield from bench.wait_until(lambda: frame.sent >= 2)
    yield from bench.start(2)
    assert not frame.done, "the start was written after the frame closed"
    yield from bench.wait_status(STATUS_BUSY | STATUS_DONE, STATUS_DONE)
    yield from bench.wait_until(lambda: bench.activations.idle())
    yield from bench.wait_status(STATUS_ACT_ERROR | 0x20, STATUS_ACT_ERROR)
    yield from bench.write(STATUS, STATUS_ACT_ERROR)

    # COLS and VECTOR written during a frame, then an AXI reset in mid-frame
    yield from bench.write(COLS, 64)
    yield from bench.write(CTRL, bench.ctrl(vector=3))
    vectors[3] = random_vector(rng, 64, 0.5)
    frame = bench.send_vector(3, vectors[3], 64, gap_chance=0.2)
    yield from bench.wait_until(lambda: frame.sent >= 40)
    yield from bench.write(CTRL, bench.ctrl(vector=0))
    yield from bench.write(COLS, 1)
    yield from bench.wait_until(lambda: frame.sent >= 100)
    yield from bench.wait(rng.randrange(2))
    yield from bench.axi_reset(4)
    status = yield from bench.read(STATUS)
    yield from bench.wait_until(lambda: frame.done)
    yield from bench.wait_status(0x80, 0x80)

    # full tile batch 4, with an AXI reset in mid-job
    tile = random_tile(rng, 64)
    vectors = {slot: random_vector(rng, 64, 0.5) for slot in range(VECTORS)}
    row_scales = [0x3C00 + rng.randrange(0x300) for _ in range(LANES)]
    yield from bench.configure(64, row_scales, vector_scales)
    yield from bench.load(tile, vectors, 64, gap_chance=0.05)
    bench.r_ready = lambda cycle: int(rng.random() < 0.9)
    yield from bench.start(4)
    yield from bench.wait(300 + rng.randrange(2))
    yield from bench.axi_reset(5)
    yield from bench.wait_status(STATUS_BUSY | STATUS_DONE, STATUS_DONE)
    yield from bench.configure(64, row_scales, vector_scales)

    # core reset in mid-job, a start written during the reset
    yield from bench.start(3)
    yield from bench.wait(200)
    reset = bench.core_reset(2)
    next(reset)
    start = bench.write_async(CTRL, bench.ctrl(batch=1, start=True))
    yield
    yield from reset
    probe = bench.read_async(STATUS)
    yield from bench.wait_until(lambda: start.done and probe.done)
    assert start.response == OKAY
    bench._track_write(start, CTRL, bench.ctrl(batch=1, start=True), 0xF)
    yield from bench.wait_status(STATUS_BUSY | STATUS_DONE, STATUS_DONE)

    # core reset in mid-frame, with the next frame offered through the reset
    yield from bench.write(CTRL, bench.ctrl(vector=2))
    frame = bench.send_vector(2, vectors[2], 64)
    bench.send_tile(tile, 64)
    yield from bench.wait_until(lambda: frame.sent >= 77)
    yield from bench.core_reset(2)
    bench.send_vector(2, vectors[2], 64)
    yield from bench.wait_until(lambda: bench.activations.idle())
    bench.send_tile(tile, 64)
    yield from bench.wait_until(lambda: bench.weights.idle())
    for slot in (0, 1, 3):
        yield from bench.write(CTRL, bench.ctrl(vector=slot))
        bench.send_vector(slot, vectors[slot], 64)
        yield from bench.wait_until(lambda: bench.activations.idle())
    yield from bench.wait_status(0xF4, 0xF4)

    # both resets together at their minimum lengths
    yield from bench.start(2)
    yield from bench.wait(150)
    bench.inputs["axi_rst_n"] = 0
    bench.writer.abort_requested = True
    bench.reader.abort_requested = True
    yield from bench.core_reset(2)
    yield from bench.wait(2)
    bench.inputs["axi_rst_n"] = 1
    bench.config.update({"cols": 64, "vector": 0, "batch": 0,
                         "row_scales": [0x3F80] * LANES, "vector_scales": [0x3F80] * VECTORS})
    probe = bench.read_async(STATUS)
    yield from bench.wait_until(lambda: probe.done)
    assert probe.read_data == 0, hex(probe.read_data)

    # reload and finish with a sustained sparse job
    tile = random_tile(rng, 64)
    vectors = {slot: random_vector(rng, 64, 0.5) for slot in range(VECTORS)}
    yield from bench.configure(64, row_scales, vector_scales)
    yield from bench.load(tile, vectors, 64)
    bench.r_ready = lambda cycle: int(rng.random() < 0.7)
    yield from bench.start(4)
    yield from bench.wait_status(STATUS_BUSY | STATUS_DONE, STATUS_DONE)
    yield from bench.wait(20)


def write_stimulus(path, stimulus):
    with open(path, "w") as handle:
        handle.write("# cycle " + " ".join(name for name, _ in INPUTS) + "\n")
        for cycle, inputs in enumerate(stimulus):
            fields = ["%0*x" % ((width + 3) // 4, inputs[name]) for name, width in INPUTS]
            handle.write("%d %s\n" % (cycle, " ".join(fields)))


def write_trace(path, trace):
    with open(path, "w") as handle:
        handle.write("# cycle " + " ".join(name for name, _ in OUTPUTS) + "\n")
        for cycle, outputs in enumerate(trace):
            fields = ["%0*x" % ((width + 3) // 4, outputs[name]) for name, width in OUTPUTS]
            handle.write("%d %s\n" % (cycle, " ".join(fields)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stimulus", required=True)
    parser.add_argument("--trace", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    bench = Bench(arguments.seed, record=True)
    bench.run(sustained_program(bench))
    for line in bench.log:
        print(line)
    print("%d cycles, %d jobs checked against the reference, %d not known, %d aborted, %d result beats"
          % (bench.cycle, bench.jobs_checked, bench.jobs_unchecked, bench.jobs_aborted, len(bench.accepted)))
    write_stimulus(arguments.stimulus, bench.stimulus)
    write_trace(arguments.trace, bench.trace)


if __name__ == "__main__":
    main()
