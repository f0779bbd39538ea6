import argparse
import filecmp
import random
import re
import sys
import tempfile
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import trr_model as model  # noqa: E402
from trr_model import (  # noqa: E402
    ALONG_CLAMP, CONTROL, CROSS_CLAMP, LINE_COUNT, LINE_PITCH, STATUS, ZONE_OFFSET,
    read_command as rd, write_command as wr,
)

ROOT = Path(__file__).resolve().parent.parent
TOP = ROOT / "rtl" / "mariner_trr.sv"
CASES_DIR = ROOT / "tests" / "cases"
BUILD_DIR = ROOT / "build" / "model"

REF_MARKER = 1 << 35
TRAJ_MARKER = 1 << 64


# ZONES FROM THE RTL TOP
def top_zones():
    if not TOP.exists():
        return 4
    match = re.search(r"parameter\s+int(?:\s+unsigned)?\s+ZONES\s*=\s*(\d+)", TOP.read_text())
    if not match:
        sys.exit(f"gen_cases: no 'parameter int ZONES = N' in {TOP}")
    return int(match.group(1))


def zone_centres(zones):
    starts = model.zone_starts(zones) + [model.LINE_BEATS]
    return [starts[z] + starts[z + 1] - model.LINE_BEATS for z in range(zones)]


# STREAM PIECES
def packet(commands, later_tuser=1):
    last = len(commands) - 1
    return [(1 if i == 0 else later_tuser, 1 if i == last else 0, word)
            for i, word in enumerate(commands)]


def line(pixels, rng=None, beats=256, later_tuser=False):
    words = []
    for beat in range(beats):
        if beat < 256:
            data = pixels[2 * beat] | pixels[2 * beat + 1] << 16
        else:
            data = rng.randrange(4096) | rng.randrange(4096) << 16
        if rng is not None:
            data |= rng.randrange(16) << 12 | rng.randrange(16) << 28
        tuser = 1 if later_tuser and beat == beats // 2 else 0
        words.append((tuser, 1 if beat == beats - 1 else 0, data))
    return words


def random_pixels(rng):
    return [rng.randrange(4096) for _ in range(model.LINE_PIXELS)]


def setup(zones, offsets=None, pitch=0x100, along=768, cross=768, extra=()):
    commands = [wr(CONTROL, 1), wr(LINE_PITCH, pitch), wr(ALONG_CLAMP, along), wr(CROSS_CLAMP, cross)]
    offsets = offsets if offsets is not None else [0] * zones
    commands += [wr(ZONE_OFFSET + z, offsets[z]) for z in range(zones)]
    return packet(commands + list(extra))


class Trajectory:
    def __init__(self, rng, along=0, cross=0, pitch=0x100, along_noise=150, cross_step=40,
                 cross_limit=768, yaw=0, yaw_step=0, yaw_limit=0):
        self.rng = rng
        self.along = along
        self.cross_start = cross
        self.cross = cross
        self.pitch = pitch
        self.along_noise = along_noise
        self.cross_step = cross_step
        self.cross_limit = cross_limit
        self.yaw_centre = yaw
        self.yaw = yaw
        self.yaw_step = yaw_step
        self.yaw_limit = yaw_limit
        self.count = 0

    def next(self):
        rng = self.rng
        deviation = rng.randint(-self.along_noise, self.along_noise)
        word = model.record(self.along + self.count * self.pitch + deviation, self.cross, self.yaw)
        self.count += 1
        step = rng.randint(-self.cross_step, self.cross_step)
        if abs(self.cross + step - self.cross_start) > self.cross_limit:
            step = -step
        self.cross += step
        if self.yaw_step:
            self.yaw += rng.randint(-self.yaw_step, self.yaw_step)
            self.yaw = max(self.yaw_centre - self.yaw_limit, min(self.yaw_centre + self.yaw_limit, self.yaw))
        return word

    def take(self, count):
        return [self.next() for _ in range(count)]


def closing(ref, records, last_line, path=None):
    """Three copies of the last line and three more records end a swath."""
    for _ in range(3):
        ref += last_line
    if path is not None:
        records += path.take(3)
    else:
        records += records[-1:] * 3


def exact_records(along_steps, cross_steps, yaws, along=0, cross=0, pitch=0x100):
    """Records whose stage-1 deviations are along_steps[n - 1] and cross_steps[n - 1] at line n."""
    records = []
    along_error = 0
    cross_error = 0
    for n in range(len(yaws)):
        if n:
            along_error -= along_steps[n - 1]
            cross_error -= cross_steps[n - 1]
        records.append(model.record(along + n * pitch + along_error, cross + cross_error, yaws[n]))
    return records


def designed_records(line_number, along_stages, cross_stages, count, yaw, along=0, cross=0, pitch=0x100):
    """Records that are on the path except stages 1.. of line line_number, which get the given deviations."""
    records = []
    for k in range(count):
        stage = line_number - k
        along_error = along_stages[stage - 1] if 1 <= stage <= len(along_stages) else 0
        cross_error = cross_stages[stage - 1] if 1 <= stage <= len(cross_stages) else 0
        records.append(model.record(along + k * pitch + along_error, cross + cross_error, yaw))
    return records


# WEIGHT SUM DESIGNS (stage deviations that round every bin the same way)
SUM_259 = [-640, -128, 128, 640]
SUM_253 = [-639, -510, -125, 4, 389, 518]


# CASES
def case_workload(zones):
    rng = random.Random(101)
    path = Trajectory(rng, along=rng.randrange(1 << 24), cross=rng.randrange(1 << 24),
                      yaw=10, yaw_step=6, yaw_limit=40)
    ref = setup(zones, offsets=zone_centres(zones))
    records = path.take(24)
    for _ in range(24):
        last = line(random_pixels(rng))
        ref += last
    closing(ref, records, last, path)
    return [(ref, records)]


def case_config(zones):
    rng = random.Random(202)
    last_zone = ZONE_OFFSET + zones - 1
    bad_zone = ZONE_OFFSET + zones
    centres = zone_centres(zones)
    zone_reads = [rd(ZONE_OFFSET + z) for z in range(zones)]

    # dropped before the first configuration packet
    ref = line(random_pixels(rng), rng)

    # swath A for lines 0 to 9, swath B from line 10 without closing copies of swath A
    gaps = {
        0: [packet([wr(CONTROL, 1), wr(LINE_PITCH, 0x100), wr(ALONG_CLAMP, 768), wr(CROSS_CLAMP, 768)]
                   + [wr(ZONE_OFFSET + z, centres[z]) for z in range(zones)] + [rd(LINE_PITCH), rd(LINE_COUNT)]),
            packet([rd(STATUS)])],
        1: [packet([rd(CONTROL), rd(ALONG_CLAMP, 0x5A5A5A), rd(LINE_PITCH), wr(LINE_PITCH, 0x102),
                    rd(ZONE_OFFSET)], later_tuser=0)],
        2: [packet([wr(ALONG_CLAMP, 0xFFF000 | 600)]),
            packet([rd(ALONG_CLAMP), rd(ZONE_OFFSET + 1), rd(last_zone)]),
            packet([rd(CROSS_CLAMP), rd(LINE_PITCH)])],
        3: [packet([rd(STATUS), wr(CROSS_CLAMP, 0x3FF), rd(CROSS_CLAMP)])],
        4: [packet([rd(STATUS), wr(STATUS, 0x000008), rd(STATUS)])],
        5: [packet([wr(0x06, 0x123456), rd(0x7F), wr(CONTROL, 0x000002)]),
            packet([rd(bad_zone), rd(STATUS), rd(CONTROL)])],
        6: [packet([wr(STATUS, 0xFFFFFF), rd(STATUS)]),
            packet([wr(ALONG_CLAMP, 300), wr(CROSS_CLAMP, 200), rd(ALONG_CLAMP), rd(CROSS_CLAMP), rd(last_zone)])],
        7: [packet([wr(ZONE_OFFSET, 0xAB8000)] + [wr(ZONE_OFFSET + z, -100 * z) for z in range(1, zones)]
                   + [wr(LINE_PITCH, 0xFE), rd(ZONE_OFFSET), rd(LINE_PITCH)]),
            # LINE_COUNT is a known address, so its write is ignored and BAD_ADDRESS stays clear
            packet([wr(LINE_COUNT, 0x5A5A5A), rd(LINE_COUNT)]),
            packet([rd(STATUS)])],
        # a write alone to an unknown address, cleared again before line 9
        8: [packet([wr(bad_zone, 0x00ABCD)]),
            packet([rd(STATUS)])],
        9: [packet([wr(STATUS, 0x000004), wr(ALONG_CLAMP, 768), wr(CROSS_CLAMP, 768)]
                   + [wr(ZONE_OFFSET + z, centres[z]) for z in range(zones)]),
            packet([rd(LINE_PITCH)])],
        10: [packet([wr(CONTROL, 1), rd(CONTROL), rd(STATUS), rd(LINE_COUNT)])],
        11: [packet([rd(LINE_PITCH)] + zone_reads[0:3])],
        12: [packet([rd(STATUS)] * 5)],
        13: [packet([rd(STATUS), rd(ALONG_CLAMP), rd(CROSS_CLAMP)]),
             packet([rd(LINE_PITCH), rd(ZONE_OFFSET), rd(ZONE_OFFSET + 1)])],
        14: [packet([wr(STATUS, 0x000003), rd(STATUS)] + zone_reads[3:6])],
        15: [packet([wr(ALONG_CLAMP, 100), wr(CROSS_CLAMP, 50), rd(ALONG_CLAMP)])],
        16: [packet([wr(LINE_PITCH, 0x100), rd(LINE_PITCH)] + zone_reads[6:8])],
        # a readback alone of an unknown address
        17: [packet([rd(0x7E), rd(STATUS)])],
        # after a one-beat line the packet is taken while that line's job still runs
        20: [packet([wr(LINE_PITCH, 0x0F8), wr(ALONG_CLAMP, 40), wr(CROSS_CLAMP, 10)])],
    }
    lengths = {3: 100, 4: 300, 11: 255, 12: 257, 13: 1, 19: 1}
    path_a = Trajectory(rng, along=0x123456, cross=0x654321, yaw=30, yaw_step=5, yaw_limit=60)
    path_b = Trajectory(rng, along=0xFFFF00, cross=0x000080, yaw=-40, yaw_step=5, yaw_limit=60)
    records = path_a.take(10) + path_b.take(14)
    for n in range(24):
        for piece in gaps.get(n, []):
            ref += piece
        last = line(random_pixels(rng), rng, lengths.get(n, 256), later_tuser=(n == 5))
        ref += last
    closing(ref, records, last, path_b)
    return [(ref, records)]


def arith_segment(records, pixels, setup_packet):
    ref = list(setup_packet)
    for rows in pixels:
        last = line(rows)
        ref += last
    closing(ref, records, last)
    return ref, records


def case_arith(zones):
    rng = random.Random(303)
    segments = []
    half = [256 if z < zones // 2 else -256 for z in range(zones)]

    def pixels(count, value=None):
        if value is None:
            return [random_pixels(rng) for _ in range(count)]
        return [[value] * model.LINE_PIXELS for _ in range(count)]

    # kernel span ends at full clamps, positions wrapping modulo 2^24
    along = [768, -768, 767, -767, 769, -1000, 1000, 0, 5, -5]
    cross = [-767, 768, -768, 767, -1000, 769, 301, -300, 300, -301]
    records = exact_records(along, cross, [300] * 11, along=0xFFFE00, cross=0x000100)
    segments.append(arith_segment(records, pixels(11), setup(zones)))

    # the same ends with smaller clamps
    along = [500, -500, 501, -501, 768, -768, 767, -767, 300, -301]
    cross = [300, -300, 301, -301, -768, 768, -767, 767, 500, -500]
    records = exact_records(along, cross, [-300] * 11, along=0x7FFF80, cross=0xFFFFC0)
    segments.append(arith_segment(records, pixels(11), setup(zones, along=500, cross=300)))

    # full-width sum beyond the 24-bit range
    along = [0x7FFDA0, -0x7FFDA0, 0x7FFFFF, -0x800000, 0x7FFDA0, -0x7FFDA0, 3, -3, 0, 0]
    cross = [0x7FFFFF, -0x7FFFFF, 0x400000, -0x400000, 0, 0, 0, 0, 0, 0]
    yaws = [1000, -1000, 1000, -1000, -1000, 1000, 1000, 0, 0, 0, 0]
    alternate = [256 if z % 2 == 0 else -256 for z in range(zones)]
    records = exact_records(along, cross, yaws, along=0x400000, cross=0x800000, pitch=0x155)
    segments.append(arith_segment(records, pixels(11),
                                  setup(zones, offsets=alternate, pitch=0x155, along=1023, cross=1023)))

    # one-pixel shifts: along by yaw, up in the lower zones and down in the upper ones
    records = exact_records([0] * 10, [0] * 10, [256] * 11, along=0x010000, cross=0x020000)
    segments.append(arith_segment(records, pixels(11), setup(zones, offsets=half)))

    # cross-scan stages clamped to +256, along down one line in every zone
    records = exact_records([0] * 10, [600] * 10, [256] * 11, along=0x030000, cross=0x040000)
    segments.append(arith_segment(records, pixels(11),
                                  setup(zones, offsets=[-256] * zones, cross=256)))

    # cross-scan stages clamped to -256, along up one line in every zone
    records = exact_records([0] * 10, [-600] * 10, [256] * 11, along=0x050000, cross=0x060000)
    segments.append(arith_segment(records, pixels(11),
                                  setup(zones, offsets=[256] * zones, cross=256)))

    # flat fields through weight sums of 259 and 253 at line 6
    designs = [(SUM_259, 4095), (SUM_253, 2000), (SUM_253, 4095), (SUM_259, 2000)]
    for index, (stages, value) in enumerate(designs):
        records = designed_records(6, stages, stages, 11, 77 - 50 * index,
                                   along=0x070000 + index * 0x20000, cross=0x080000 + index * 0x20000)
        segments.append(arith_segment(records, pixels(11, value), setup(zones)))

    # yaw scaling by zone offset
    yaws = [1, 4, 1024, -1024, 32767, -32768, 2, -2, 0, 100, -100]
    cross = [rng.randint(-60, 60) for _ in range(10)]
    records = exact_records([0] * 10, cross, yaws, along=0xFFFF00, cross=0x0B0000, pitch=0x155)
    segments.append(arith_segment(records, pixels(11),
                                  setup(zones, offsets=zone_centres(zones), pitch=0x155)))
    return segments


def case_history(zones):
    rng = random.Random(404)
    path = Trajectory(rng, along=rng.randrange(1 << 24), cross=rng.randrange(1 << 24),
                      along_noise=200, cross_step=50, yaw=300)
    ref = setup(zones, offsets=zone_centres(zones))
    records = path.take(300)
    # a six-pixel step at line 200 puts half the stages or more at the kernel's
    # ends from then on, so the outer weights reach 128 and more
    for index in range(200, 300):
        along, cross, yaw = model.record_fields(records[index])
        records[index] = model.record(along + 1536, cross - 1536, yaw)
    for n in range(300):
        # the line count carries into bit 8 at line 256
        if n == 256:
            ref += packet([rd(LINE_COUNT)])
        last = line([(7 * c + 13 * n + (c * n) % 97) & 0xFFF for c in range(model.LINE_PIXELS)])
        ref += last
    closing(ref, records, last, path)
    return [(ref, records)]


def case_swaths(zones):
    rng = random.Random(505)
    centres = zone_centres(zones)
    ref = setup(zones, offsets=centres, extra=[rd(STATUS), rd(LINE_COUNT)])
    path = Trajectory(rng, along=rng.randrange(1 << 24), cross=rng.randrange(1 << 24),
                      yaw=800, yaw_step=50, yaw_limit=200)
    records = path.take(10)
    lengths = {3: 200, 6: 270}
    for n in range(10):
        last = line(random_pixels(rng), rng, lengths.get(n, 256))
        ref += last
    closing(ref, records, last, path)

    second = [-(offset // 2) for offset in centres]
    ref += setup(zones, offsets=second, pitch=0x180, along=700, cross=500,
                 extra=[rd(STATUS), rd(LINE_PITCH), rd(LINE_COUNT)])
    path = Trajectory(rng, along=rng.randrange(1 << 24), cross=rng.randrange(1 << 24), pitch=0x180,
                      yaw=-2500, yaw_step=100, yaw_limit=500)
    records += path.take(10)
    lengths = {2: 50, 5: 400}
    for n in range(10):
        last = line(random_pixels(rng), rng, lengths.get(n, 256))
        ref += last
    closing(ref, records, last, path)
    return [(ref, records)]


def case_reset(zones):
    rng = random.Random(606)
    segments = []
    centres = zone_centres(zones)
    plans = [
        (setup(zones, offsets=centres, along=600, cross=700, extra=[rd(LINE_COUNT)]),
         {2: [packet([rd(STATUS), rd(ALONG_CLAMP), rd(LINE_COUNT)])]}, {5: 128}),
        (packet([wr(CONTROL, 1), rd(LINE_COUNT), rd(ALONG_CLAMP), rd(CROSS_CLAMP), rd(STATUS)]),
         {1: [packet([rd(ZONE_OFFSET), rd(ZONE_OFFSET + zones - 1), rd(LINE_PITCH), rd(LINE_COUNT)])]}, {}),
        (setup(zones, offsets=[-z * 300 for z in range(zones)], pitch=0xC0, extra=[rd(LINE_COUNT)]),
         {4: [packet([rd(STATUS), rd(LINE_COUNT)])]}, {3: 300}),
        (setup(zones, offsets=centres[::-1], extra=[rd(LINE_COUNT)]), {}, {}),
    ]
    for first, gaps, lengths in plans:
        path = Trajectory(rng, along=rng.randrange(1 << 24), cross=rng.randrange(1 << 24),
                          yaw=rng.randint(-200, 200), yaw_step=20, yaw_limit=100)
        ref = list(first)
        for n in range(8):
            for piece in gaps.get(n, []):
                ref += piece
            last = line(random_pixels(rng), rng, lengths.get(n, 256))
            ref += last
        records = path.take(8)
        closing(ref, records, last, path)
        segments.append((ref, records))
    return segments


def readback_gaps(zones):
    """Reads of every readable register, LINE_COUNT first, at most four a gap."""
    reads = [rd(LINE_COUNT), rd(STATUS), rd(LINE_PITCH), rd(ALONG_CLAMP), rd(CROSS_CLAMP), rd(CONTROL)]
    reads += [rd(ZONE_OFFSET + z) for z in range(zones)]
    return [packet(reads[index:index + model.READBACK_LIMIT])
            for index in range(0, len(reads), model.READBACK_LIMIT)]


def case_readback(zones):
    rng = random.Random(707)
    centres = zone_centres(zones)

    # Segment 0 from power-up reads the reset values, then writes every writable
    # register and sets BAD_ADDRESS and READBACK_OVERFLOW. The four-state testbench
    # cuts its last line by a reset after beat 100, so it has no closing copies.
    first = readback_gaps(zones)
    changes = [wr(LINE_PITCH, 0x0F0), wr(ALONG_CLAMP, 500), wr(CROSS_CLAMP, 400)]
    changes += [wr(ZONE_OFFSET + z, centres[z]) for z in range(zones)]
    changes += [wr(0x06, 0x000001), rd(LINE_PITCH), rd(ALONG_CLAMP), rd(ZONE_OFFSET + zones - 1), rd(LINE_COUNT)]
    gaps = first + [packet(changes), packet([rd(STATUS)] * 5),
                    packet([rd(STATUS), rd(CROSS_CLAMP), rd(LINE_COUNT)]), packet([rd(LINE_COUNT)])]
    path = Trajectory(rng, along=rng.randrange(1 << 24), cross=rng.randrange(1 << 24), pitch=0x0F0,
                      yaw=200, yaw_step=20, yaw_limit=100)
    ref = []
    for gap in gaps:
        ref += gap
        ref += line(random_pixels(rng), rng)
    segments = [(ref, path.take(len(gaps)))]

    # Segment 1 after the reset in mid-line reads the reset values again.
    gaps = readback_gaps(zones) + [packet([rd(LINE_COUNT), rd(STATUS)])]
    path = Trajectory(rng, along=rng.randrange(1 << 24), cross=rng.randrange(1 << 24),
                      yaw=-150, yaw_step=20, yaw_limit=100)
    ref = []
    for gap in gaps:
        ref += gap
        last = line(random_pixels(rng), rng)
        ref += last
    records = path.take(len(gaps))
    closing(ref, records, last, path)
    segments.append((ref, records))
    return segments


CASES = [
    ("workload", case_workload),
    ("config", case_config),
    ("arith", case_arith),
    ("history", case_history),
    ("swaths", case_swaths),
    ("reset", case_reset),
    ("readback", case_readback),
]


# COVERAGE OF THE DIRECTED VALUES
def raw_deviations(segments, zones):
    along = set()
    cross = set()
    for ref, records in segments:
        renderer = model.Renderer(records, zones)
        for beat in ref:
            renderer.beat(*beat)
        for entry in renderer.line_log:
            cross_values, along_values = model.deviations(entry["window"], entry["registers"], zones)
            cross.update(cross_values)
            for values in along_values:
                along.update(values)
    return along, cross


def check_arith(segments, zones):
    along, cross = raw_deviations(segments, zones)
    wanted = {-768, -767, 767, 768, -500, -501, 500, 501}
    missing = wanted - along
    missing_cross = {-768, -767, 767, 768, -300, -301, 300, 301} - cross
    if missing or missing_cross:
        sys.exit(f"gen_cases: arith misses along {sorted(missing)} cross {sorted(missing_cross)}")
    if max(along) < 1 << 23 or min(along) >= -(1 << 23):
        sys.exit("gen_cases: arith has no along-scan sum beyond 24 bits")

    sums = {}
    for index in (6, 7, 8, 9):
        ref, records = segments[index]
        renderer = model.Renderer(records, zones)
        for beat in ref:
            renderer.beat(*beat)
        entry = renderer.line_log[6]
        sums[index] = {sum(entry["cross_kernel"])} | {sum(k) for k in entry["along_kernels"]}
    if sums != {6: {259}, 7: {253}, 8: {253}, 9: {259}}:
        sys.exit(f"gen_cases: flat-field weight sums are {sums}")


# FILES
def beat_word(beat):
    tuser, tlast, tdata = beat
    return tuser << 33 | tlast << 32 | tdata


def file_text(header, segments, digits, marker):
    words = []
    for segment in segments:
        words += segment
        words.append(marker)
    lines = [f"// {header}", f"{len(words):0{digits}x}"] + [f"{word:0{digits}x}" for word in words]
    return "\n".join(lines) + "\n"


def generate(out_dir, zones):
    out_dir.mkdir(parents=True, exist_ok=True)
    names = []
    for name, builder in CASES:
        segments = builder(zones)
        if name == "arith":
            check_arith(segments, zones)
        outputs = [model.render(ref, records, zones) for ref, records in segments]
        header = f"Generated by model/gen_cases.py (case {name}, ZONES = {zones}); do not edit."
        texts = {
            f"{name}.ref": file_text(header, [[beat_word(b) for b in ref] for ref, _ in segments], 9, REF_MARKER),
            f"{name}.traj": file_text(header, [records for _, records in segments], 17, TRAJ_MARKER),
            f"{name}.out": file_text(header, [[beat_word(b) for b in out] for out in outputs], 9, REF_MARKER),
        }
        for file_name, text in texts.items():
            (out_dir / file_name).write_text(text)
            names.append(file_name)
    return names


def main():
    parser = argparse.ArgumentParser(description="Write the Mariner-TRR test vectors from the reference model.")
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="folder to write (default tests/cases)")
    parser.add_argument("--check", action="store_true", help="compare a fresh generation with the folder instead")
    parser.add_argument("--zones", type=int, help="override ZONES from rtl/mariner_trr.sv")
    args = parser.parse_args()
    zones = args.zones if args.zones is not None else top_zones()
    if not 2 <= zones <= 8:
        sys.exit(f"gen_cases: ZONES = {zones} is outside 2 to 8")

    if not args.check:
        names = generate(args.out, zones)
        print(f"gen_cases: wrote {len(names)} files to {args.out} (ZONES = {zones})")
        return

    BUILD_DIR.mkdir(parents=True, exist_ok=True)
    with tempfile.TemporaryDirectory(dir=BUILD_DIR) as scratch:
        names = generate(Path(scratch), zones)
        failed = []
        for file_name in names:
            committed = args.out / file_name
            if not committed.exists():
                failed.append(f"{file_name} missing")
            elif not filecmp.cmp(committed, Path(scratch) / file_name, shallow=False):
                failed.append(f"{file_name} differs")
    for item in failed:
        print(f"gen_cases: {item} in {args.out}")
    if failed:
        sys.exit(f"gen_cases: CHECK FAIL, {len(failed)} of {len(names)} files (ZONES = {zones})")
    print(f"gen_cases: CHECK PASS, {len(names)} files match (ZONES = {zones})")


if __name__ == "__main__":
    main()
