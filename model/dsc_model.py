#!/usr/bin/env python3
import argparse
import os
import signal
import sys

# CODING CONSTANTS
MMAP = 0
BP = 1
MPP = 2
ICH = 3
MODE_NAMES = ("MMAP", "BP", "MPP", "ICH")
COMPONENT_NAMES = ("Y", "Co", "Cg")

MIDPOINT = (2048, 0, 0)
LOW = (0, -4095, -4095)
HIGH = (4095, 4095, 4095)
RGB_MAX = 4095

ICH_ENTRIES = 32
ICH_INDEX_BITS = 5
ICH_GROUP_BITS = 2 + 3 * ICH_INDEX_BITS
MAX_SIZE = 14
MAX_PREFIX = 15
MAX_QP = 11
FULLNESS_LOW = -1024
FULLNESS_HIGH = 4095

BEAT_BITS = 128
SLOT_WORDS = 32
LINE_STORE_WORDS = 1280
CONTEXT_WORDS = 13
CONTEXT_WORD_BITS = 128


class DecodeError(Exception):
    pass


class EncodeError(Exception):
    pass


# SIZES
def chunk_beats(slice_width, bpp):
    return -(-slice_width * bpp // BEAT_BITS)


def chunk_words(slice_width, bpp):
    return -(-chunk_beats(slice_width, bpp) // 2)


def line_store_words(slice_width):
    return -(-slice_width // 6)


def qp_of(fullness):
    if fullness <= 0:
        return 0
    return min(MAX_QP, (fullness + 31) >> 5)


def size_change(prefix):
    if prefix == 0:
        return 0
    if prefix & 1:
        return (prefix + 1) // 2
    return -(prefix // 2)


def prefix_of(change):
    if change == 0:
        return 0
    if change > 0:
        return 2 * change - 1
    return -2 * change


def reachable_sizes(predictor):
    return range(max(0, predictor - 7), min(MAX_SIZE, predictor + 8) + 1)


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def median(a, b, c):
    return max(min(a, b), min(max(a, b), c))


def signed(value, bits):
    if bits and value >> (bits - 1):
        return value - (1 << bits)
    return value


def fits_size(q, size):
    if size == 0:
        return q == 0
    return -(1 << (size - 1)) <= q < (1 << (size - 1))


def residual_size(residuals):
    size = 0
    for q in residuals:
        while not fits_size(q, size):
            size += 1
    return size


# COLOR SPACE
def rgb_to_ycocg(pixel):
    r, g, b = pixel
    co = r - b
    t = b + (co >> 1)
    cg = g - t
    y = t + (cg >> 1)
    return (y, co, cg)


def inverse_transform(pixel):
    y, co, cg = pixel
    t = y - (cg >> 1)
    g = cg + t
    b = t - (co >> 1)
    r = b + co
    return (r, g, b)


def ycocg_to_rgb(pixel):
    return tuple(clamp(value, 0, RGB_MAX) for value in inverse_transform(pixel))


def pack_pixel(pixel):
    y, co, cg = pixel
    return (y << 26) | ((co & 0x1FFF) << 13) | (cg & 0x1FFF)


def pack_rgb(pixel):
    r, g, b = pixel
    return (r << 24) | (g << 12) | b


# SLICE CONTEXT
class Context:
    def __init__(self):
        self.reset()

    def reset(self):
        self.ich = [MIDPOINT] * ICH_ENTRIES
        self.fullness = 0
        self.sp = [0, 0, 0]

    def copy(self):
        other = Context()
        other.ich = list(self.ich)
        other.fullness = self.fullness
        other.sp = list(self.sp)
        return other

    def pack(self):
        vector = 0
        for index in reversed(range(ICH_ENTRIES)):
            vector = (vector << 38) | pack_pixel(self.ich[index])
        sp = (self.sp[0] << 8) | (self.sp[1] << 4) | self.sp[2]
        vector |= (self.fullness & 0x1FFF) << 1216
        vector |= sp << 1229
        return vector

    def words(self):
        vector = self.pack()
        mask = (1 << CONTEXT_WORD_BITS) - 1
        return [(vector >> (CONTEXT_WORD_BITS * k)) & mask for k in range(CONTEXT_WORDS)]


# BIT ACCESS
class BitReader:
    def __init__(self, value, length):
        self.value = value
        self.length = length
        self.position = 0

    def read(self, count):
        if count == 0:
            return 0
        if self.position + count > self.length:
            raise DecodeError("read past the end of the chunk at bit %d" % self.position)
        shift = self.length - self.position - count
        self.position += count
        return (self.value >> shift) & ((1 << count) - 1)


class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def write(self, field, count):
        if count:
            self.value = (self.value << count) | (field & ((1 << count) - 1))
            self.length += count

    def write_prefix(self, prefix):
        self.write((1 << (prefix + 1)) - 2, prefix + 1)


# PREDICTION
def previous_line_value(above, x, component):
    return above[max(x, 0)][component]


def predict(mode, distance, component, x, left_group_x, recon, above):
    if mode == MMAP:
        if left_group_x > 0:
            left = recon[left_group_x - 1][component]
        else:
            left = above[0][component]
        up = previous_line_value(above, x, component)
        up_left = previous_line_value(above, x - 1, component)
        gradient = left + up - up_left
        clamped = clamp(gradient, LOW[component], HIGH[component])
        return median(left, up, clamped), gradient != clamped
    if mode == BP:
        if x - distance < 0:
            return above[x][component], False
        return recon[x - distance][component], False
    return MIDPOINT[component], False


def reconstruct(prediction, residual, qp, component):
    value = prediction + (residual << qp)
    return clamp(value, LOW[component], HIGH[component]), value


# DECODER
def decode_slice_line(chunk, chunk_bits, slice_width, bpp, context, above, records=None):
    if above is None:
        context.reset()
        above = [MIDPOINT] * slice_width
    reader = BitReader(chunk, chunk_bits)
    recon = []

    for group in range(slice_width // 3):
        x0 = 3 * group
        start = reader.position
        qp = qp_of(context.fullness)
        record = {"group": group, "bit": start, "qp": qp, "fullness_in": context.fullness,
                  "sp_in": list(context.sp), "clamps": set()}
        mode = reader.read(2)
        record["mode"] = mode

        # ICH GROUP
        if mode == ICH:
            indices = [reader.read(ICH_INDEX_BITS) for j in range(3)]
            pixels = [context.ich[index] for index in indices]
            record["indices"] = indices

        # PREDICTED GROUP
        else:
            distance = 0
            if mode == BP:
                record["v"] = reader.read(2)
                distance = 3 + record["v"]
            columns = []
            units = []
            for c in range(3):
                prefix = 0
                while reader.read(1):
                    prefix += 1
                    if prefix > MAX_PREFIX:
                        raise DecodeError("prefix over %d ones at bit %d" % (MAX_PREFIX, reader.position))
                size = context.sp[c] + size_change(prefix)
                if not 0 <= size <= MAX_SIZE:
                    raise DecodeError("size %d out of range in group %d" % (size, group))
                residuals = [signed(reader.read(size), size) for j in range(3)]
                context.sp[c] = size

                predictions = []
                values = []
                for j in range(3):
                    prediction, gradient_clamped = predict(mode, distance, c, x0 + j, x0, recon, above)
                    value, unclamped = reconstruct(prediction, residuals[j], qp, c)
                    if gradient_clamped:
                        record["clamps"].add(("gradient", c, "high" if prediction == HIGH[c] else "low"))
                    if value != unclamped:
                        record["clamps"].add(("result", c, "high" if value == HIGH[c] else "low"))
                    predictions.append(prediction)
                    values.append(value)
                units.append({"prefix": prefix, "size": size, "residuals": residuals,
                              "predictions": predictions})
                columns.append(values)
            pixels = [tuple(columns[c][j] for c in range(3)) for j in range(3)]
            record["units"] = units

        # RATE CONTROL AND HISTORY
        bits = reader.position - start
        context.fullness = clamp(context.fullness + bits - 3 * bpp, FULLNESS_LOW, FULLNESS_HIGH)
        context.ich = [pixels[2], pixels[1], pixels[0]] + context.ich[:ICH_ENTRIES - 3]
        recon.extend(pixels)

        if records is not None:
            rgb = []
            for pixel in pixels:
                raw = inverse_transform(pixel)
                for k, value in enumerate(raw):
                    if value < 0 or value > RGB_MAX:
                        record["clamps"].add(("rgb", k, "high" if value > RGB_MAX else "low"))
                rgb.append(ycocg_to_rgb(pixel))
            record.update(bits=bits, fullness=context.fullness, pixels=pixels, rgb=rgb)
            records.append(record)

    return recon


# ENCODER
# The reserve is the fewest bits that surely complete a slice-line from a size-predictor state, either
# with ICH groups or with MMAP groups whose sizes step down to 0 at the least cost. Every group keeps it
# free, so a chunk never overflows.
class Reserve:

    def __init__(self):
        self.table = [[0] * (MAX_SIZE + 1)]
        self.step = [[0] * (MAX_SIZE + 1)]

    def component(self, predictor, groups):
        while len(self.table) <= groups:
            last = self.table[-1]
            costs = []
            steps = []
            for s in range(MAX_SIZE + 1):
                best = None
                for size in reachable_sizes(s):
                    cost = prefix_of(size - s) + 1 + 3 * size + last[size]
                    if best is None or cost < best[0]:
                        best = (cost, size)
                costs.append(best[0])
                steps.append(best[1])
            self.table.append(costs)
            self.step.append(steps)
        return self.table[groups][predictor]

    def bits(self, sp, groups):
        if groups == 0:
            return 0
        descent = 2 * groups + sum(self.component(s, groups) for s in sp)
        return min(ICH_GROUP_BITS * groups, descent)

    def descent_sizes(self, sp, groups):
        self.component(0, groups)
        return [self.step[groups][s] for s in sp]


RESERVE = Reserve()


def quantize(error, qp):
    magnitude = (abs(error) + ((1 << qp) >> 1)) >> qp
    return -magnitude if error < 0 else magnitude


def evaluate_predicted(mode, distance, original, x0, recon, above, context, qp, forced_sizes=None):
    bits = 2 + (2 if mode == BP else 0)
    distortion = 0
    units = []
    columns = []
    for c in range(3):
        predictions = [predict(mode, distance, c, x0 + j, x0, recon, above)[0] for j in range(3)]
        residuals = [quantize(original[j][c] - predictions[j], qp) for j in range(3)]
        if forced_sizes is None:
            sizes = reachable_sizes(context.sp[c])
            size = clamp(residual_size(residuals), sizes[0], sizes[-1])
        else:
            size = forced_sizes[c]
        if size == 0:
            residuals = [0, 0, 0]
        else:
            residuals = [clamp(q, -(1 << (size - 1)), (1 << (size - 1)) - 1) for q in residuals]
        values = [reconstruct(predictions[j], residuals[j], qp, c)[0] for j in range(3)]
        distortion += sum(abs(original[j][c] - values[j]) for j in range(3))
        prefix = prefix_of(size - context.sp[c])
        bits += prefix + 1 + 3 * size
        units.append((prefix, size, residuals))
        columns.append(values)
    pixels = [tuple(columns[c][j] for c in range(3)) for j in range(3)]
    sp_after = [unit[1] for unit in units]
    return {"mode": mode, "v": distance - 3, "units": units, "pixels": pixels, "bits": bits,
            "distortion": distortion, "sp_after": sp_after}


def evaluate_ich(original, context):
    indices = []
    pixels = []
    distortion = 0
    for j in range(3):
        y, co, cg = original[j]
        best_cost = None
        best_index = 0
        for index, entry in enumerate(context.ich):
            cost = abs(y - entry[0]) + abs(co - entry[1]) + abs(cg - entry[2])
            if best_cost is None or cost < best_cost:
                best_cost = cost
                best_index = index
        distortion += best_cost
        indices.append(best_index)
        pixels.append(context.ich[best_index])
    return {"mode": ICH, "indices": indices, "pixels": pixels, "bits": ICH_GROUP_BITS,
            "distortion": distortion, "sp_after": list(context.sp)}


def write_group(writer, choice):
    writer.write(choice["mode"], 2)
    if choice["mode"] == ICH:
        for index in choice["indices"]:
            writer.write(index, ICH_INDEX_BITS)
        return
    if choice["mode"] == BP:
        writer.write(choice["v"], 2)
    for prefix, size, residuals in choice["units"]:
        writer.write_prefix(prefix)
        for q in residuals:
            writer.write(q, size)


def encode_slice_line(original, bpp, context, above, modes=(MMAP, BP, MPP, ICH)):
    """Returns (chunk, reconstruction) for one slice-line of YCoCg pixels."""
    slice_width = len(original)
    groups = slice_width // 3
    budget = chunk_beats(slice_width, bpp) * BEAT_BITS
    if above is None:
        context.reset()
        above = [MIDPOINT] * slice_width
    if RESERVE.bits(context.sp, groups) > budget:
        raise EncodeError("no coding of %d groups fits %d bits from sp %s" % (groups, budget, context.sp))
    writer = BitWriter()
    recon = []

    for group in range(groups):
        x0 = 3 * group
        qp = qp_of(context.fullness)
        target = original[x0:x0 + 3]
        left = groups - group - 1

        # CANDIDATES
        candidates = []
        if MMAP in modes:
            candidates.append(evaluate_predicted(MMAP, 0, target, x0, recon, above, context, qp))
        if BP in modes:
            for v in range(4):
                candidates.append(evaluate_predicted(BP, 3 + v, target, x0, recon, above, context, qp))
        if MPP in modes:
            candidates.append(evaluate_predicted(MPP, 0, target, x0, recon, above, context, qp))

        # The descent and ICH candidates keep the reserve feasible, so one of them always fits, even
        # where the caller leaves ICH out of the modes.
        descent = RESERVE.descent_sizes(context.sp, left + 1)
        candidates.append(evaluate_ich(target, context))
        candidates.append(evaluate_predicted(MMAP, 0, target, x0, recon, above, context, qp, descent))

        # SELECTION
        # At equal distortion the residual bits that the new sizes would cost the next group count too.
        # Without them an exact ICH match keeps large sizes forever, and MPP and BP are never chosen.
        best = None
        for order, candidate in enumerate(candidates):
            if writer.length + candidate["bits"] + RESERVE.bits(candidate["sp_after"], left) > budget:
                continue
            key = (candidate["distortion"], candidate["bits"] + 3 * sum(candidate["sp_after"]), order)
            if best is None or key < best[0]:
                best = (key, candidate)
        if best is None:
            raise EncodeError("reserve broken in group %d" % group)
        choice = best[1]

        # EMISSION
        start = writer.length
        write_group(writer, choice)
        if writer.length - start != choice["bits"]:
            raise EncodeError("bit count mismatch in group %d" % group)
        context.sp = list(choice["sp_after"])
        context.fullness = clamp(context.fullness + choice["bits"] - 3 * bpp, FULLNESS_LOW, FULLNESS_HIGH)
        pixels = choice["pixels"]
        context.ich = [pixels[2], pixels[1], pixels[0]] + context.ich[:ICH_ENTRIES - 3]
        recon.extend(pixels)

    return writer.value << (budget - writer.length), recon


# STREAMS
class StreamParams:
    FIELDS = ("enable", "slice_width", "slices", "bpp", "height", "slot", "line_store_base", "lines")

    def __init__(self, enable=0, slice_width=0, slices=0, bpp=0, height=0, slot=0,
                 line_store_base=0, lines=0):
        self.enable = enable
        self.slice_width = slice_width
        self.slices = slices
        self.bpp = bpp
        self.height = height
        self.slot = slot
        self.line_store_base = line_store_base
        self.lines = lines

    def values(self):
        return [getattr(self, name) for name in self.FIELDS]

    @property
    def beats(self):
        return chunk_beats(self.slice_width, self.bpp)

    @property
    def words(self):
        return chunk_words(self.slice_width, self.bpp)

    @property
    def chunk_bits(self):
        return self.beats * BEAT_BITS


def is_first_line(params, sequence):
    return sequence % params.height == 0


def encode_stream(params, picture_lines, modes=(MMAP, BP, MPP, ICH)):
    """picture_lines[n][x] is the RGB input of slice-line n in send order over the whole line.

    Returns chunks[n][i] and the reconstruction recon[i][n][x] in YCoCg."""
    width = params.slice_width
    contexts = [Context() for i in range(params.slices)]
    above = [None] * params.slices
    chunks = []
    recon = [[] for i in range(params.slices)]
    for sequence in range(params.lines):
        row = []
        first = is_first_line(params, sequence)
        for i in range(params.slices):
            original = [rgb_to_ycocg(p) for p in picture_lines[sequence][i * width:(i + 1) * width]]
            chunk, line = encode_slice_line(original, params.bpp, contexts[i], None if first else above[i],
                                            modes)
            above[i] = line
            recon[i].append(line)
            row.append(chunk)
        chunks.append(row)
    return chunks, recon


def decode_stream(params, chunks, records=None):
    """Decodes chunks[n][i]; returns recon[i][n][x] in YCoCg.

    records, when given, is filled as records[i][n] = list of group records."""
    contexts = [Context() for i in range(params.slices)]
    above = [None] * params.slices
    recon = [[] for i in range(params.slices)]
    if records is not None:
        records[:] = [[] for i in range(params.slices)]
    for sequence in range(params.lines):
        first = is_first_line(params, sequence)
        for i in range(params.slices):
            line_records = [] if records is not None else None
            line = decode_slice_line(chunks[sequence][i], params.chunk_bits, params.slice_width, params.bpp,
                                     contexts[i], None if first else above[i], line_records)
            above[i] = line
            recon[i].append(line)
            if records is not None:
                records[i].append(line_records)
    return recon


def chunk_to_beats(params, chunk):
    mask = (1 << BEAT_BITS) - 1
    count = params.beats
    return [(chunk >> (BEAT_BITS * (count - 1 - k))) & mask for k in range(count)]


def beats_to_chunk(beats):
    chunk = 0
    for beat in beats:
        chunk = (chunk << BEAT_BITS) | beat
    return chunk


# CASE FILES
def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def read_case_params(directory):
    values = read_hex(os.path.join(directory, "params.hex"))
    streams = [StreamParams(*values[8 * t:8 * t + 8]) for t in range(4)]
    return streams, values


def read_case_chunks(directory, stream):
    streams, values = read_case_params(directory)
    params = streams[stream]
    beats = [word for word in read_hex(os.path.join(directory, "beats.hex"))
             if (word >> 128) & 3 == stream]
    data = [word & ((1 << BEAT_BITS) - 1) for word in beats]
    chunks = []
    per_line = params.beats * params.slices
    for sequence in range(len(data) // per_line):
        row = []
        for i in range(params.slices):
            start = sequence * per_line + i * params.beats
            row.append(beats_to_chunk(data[start:start + params.beats]))
        chunks.append(row)
    return params, chunks


# TRACE
def format_list(values):
    return " ".join("%6d" % v for v in values)


def trace(directory, stream, slice_index, line, out=None):
    out = out or sys.stdout
    params, chunks = read_case_chunks(directory, stream)
    if line >= len(chunks) or slice_index >= params.slices:
        raise SystemExit("case has %d slice-lines and %d slices for stream %d"
                         % (len(chunks), params.slices, stream))
    context = Context()
    above = None
    for sequence in range(line + 1):
        first = is_first_line(params, sequence)
        if first:
            above = None
            context.reset()
        if sequence == line:
            break
        above = decode_slice_line(chunks[sequence][slice_index], params.chunk_bits, params.slice_width,
                                  params.bpp, context, above)

    out.write("stream %d slice %d slice-line %d picture line %d width %d bpp %d chunk %d bits (%d beats, %d words)\n"
              % (stream, slice_index, line, line % params.height, params.slice_width, params.bpp,
                 params.chunk_bits, params.beats, params.words))
    out.write("context at start (word: value)%s\n" % (" after reset" if above is None else ""))
    for k, word in enumerate(context.words()):
        out.write("  %2d: %032x\n" % (k, word))
    out.write("  fullness %d sp %s\n" % (context.fullness, context.sp))

    records = []
    decode_slice_line(chunks[line][slice_index], params.chunk_bits, params.slice_width, params.bpp,
                      context, None if above is None else above, records)
    for record in records:
        head = "group %d x %d bit %d mode %s" % (record["group"], 3 * record["group"], record["bit"],
                                                 MODE_NAMES[record["mode"]])
        if record["mode"] == BP:
            head += " v %d (d %d)" % (record["v"], 3 + record["v"])
        head += " qp %d fullness %d -> %d bits %d" % (record["qp"], record["fullness_in"], record["fullness"],
                                                      record["bits"])
        out.write(head + "\n")
        if record["mode"] == ICH:
            out.write("  indices %s\n" % record["indices"])
        else:
            for c, unit in enumerate(record["units"]):
                out.write("  %-2s u %2d size %2d (sp %2d) q %s p %s\n"
                          % (COMPONENT_NAMES[c], unit["prefix"], unit["size"], record["sp_in"][c],
                             format_list(unit["residuals"]), format_list(unit["predictions"])))
        for j in range(3):
            pixel = record["pixels"][j]
            rgb = record["rgb"][j]
            out.write("  x %4d ycocg %4d %5d %5d packed %010x rgb %4d %4d %4d (%09x)\n"
                      % (3 * record["group"] + j, pixel[0], pixel[1], pixel[2], pack_pixel(pixel),
                         rgb[0], rgb[1], rgb[2], pack_rgb(rgb)))
        for kind, component, side in sorted(record["clamps"]):
            names = ("R", "G", "B") if kind == "rgb" else COMPONENT_NAMES
            out.write("  clamp %s %s %s\n" % (kind, names[component], side))
    out.write("context after: fullness %d sp %s\n" % (context.fullness, context.sp))


def main(argv):
    parser = argparse.ArgumentParser(prog="dsc_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    trace_parser = commands.add_parser("trace", help="print the groups of one slice-line of a case")
    trace_parser.add_argument("case", help="case name under tests/cases, or a case folder")
    trace_parser.add_argument("stream", type=int)
    trace_parser.add_argument("slice", type=int)
    trace_parser.add_argument("line", type=int, help="slice-line in send order, from 0")
    arguments = parser.parse_args(argv)
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)

    directory = arguments.case
    if not os.path.isdir(directory):
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        directory = os.path.join(root, "tests", "cases", arguments.case)
    if not os.path.isdir(directory):
        raise SystemExit("no case folder %s" % arguments.case)
    trace(directory, arguments.stream, arguments.slice, arguments.line)


if __name__ == "__main__":
    main(sys.argv[1:])
