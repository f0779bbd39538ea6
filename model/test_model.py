import sys
import unittest
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import trr_model as model  # noqa: E402
from trr_model import read_command as rd, write_command as wr  # noqa: E402


def on_path(count, along=0x001000, cross=0x002000, yaw=0, pitch=0x100):
    return [model.record(along + n * pitch, cross, yaw) for n in range(count)]


def window_with(stage_deviations, along=0x400000, cross=0x200000, yaw=0, pitch=0x100):
    """Window of a line with records for stages 0.. that carry the given along and cross deviations."""
    window = [model.record(along, cross, yaw)]
    for stage, d in enumerate(stage_deviations, start=1):
        window.append(model.record(along - stage * pitch + d, cross + d, yaw))
    return window


def pixel_line(pixels):
    return model.line_beats(pixels)


def config(commands):
    return [(1 if i == 0 else 0, 1 if i == len(commands) - 1 else 0, word) for i, word in enumerate(commands)]


class Arithmetic(unittest.TestCase):
    def test_signed24(self):
        self.assertEqual(model.signed24(0x7FFFFF), 8388607)
        self.assertEqual(model.signed24(0x800000), -8388608)
        self.assertEqual(model.signed24(-1), -1)

    def test_yaw_term(self):
        # A yaw code of 1 at 192 columns is 0.75/256 pixel, which rounds to 1.
        self.assertEqual(model.yaw_term(1, 192), 1)
        self.assertEqual(model.yaw_term(-1, 192), -1)
        self.assertEqual(model.yaw_term(2, 64), 1)
        self.assertEqual(model.yaw_term(-2, 64), 0)
        self.assertEqual(model.yaw_term(4, -192), -3)
        self.assertEqual(model.yaw_term(1024, 192), 768)
        self.assertEqual(model.yaw_term(-1024, 192), -768)
        self.assertEqual(model.yaw_term(-32768, -32768), 4194304)

    def test_zone_starts(self):
        table = {
            2: [0, 128],
            3: [0, 85, 170],
            4: [0, 64, 128, 192],
            5: [0, 51, 102, 153, 204],
            6: [0, 42, 85, 128, 170, 213],
            7: [0, 36, 73, 109, 146, 182, 219],
            8: [0, 32, 64, 96, 128, 160, 192, 224],
        }
        for zones, starts in table.items():
            self.assertEqual(model.zone_starts(zones), starts)
        self.assertEqual(model.column_zones(4)[127:130], [0, 1, 1])


class Kernels(unittest.TestCase):
    def weights(self, deviations, zones=4, **config):
        return model.kernels(window_with(deviations), config, zones)

    def test_on_path(self):
        cross, along = model.kernels(on_path(1), {}, 4)
        self.assertEqual(cross, [0, 0, 0, 256, 0, 0, 0])
        self.assertEqual(along, [[0, 0, 0, 256, 0, 0, 0]] * 4)

    def test_span_ends(self):
        # one stage at the end, 255 stages at zero
        cross, _ = self.weights([768])
        self.assertEqual(cross, [0, 0, 0, 255, 0, 0, 1])
        cross, _ = self.weights([-768])
        self.assertEqual(cross, [1, 0, 0, 255, 0, 0, 0])
        self.assertEqual(model.accumulate([767], 768), [0, 0, 0, 0, 0, 1, 255])
        self.assertEqual(model.accumulate([-767], 768), [255, 1, 0, 0, 0, 0, 0])
        self.assertEqual(model.accumulate([768, 800, -1000], 768), [256, 0, 0, 0, 0, 0, 512])
        self.assertEqual(model.accumulate([768, -301], 300), [0, 44, 212, 0, 212, 44, 0])

    def test_full_width_sum(self):
        # 0x7FFDA0 plus a yaw term of +1000 must clamp high, not wrap low.
        offsets = {"zone_offsets": [256, -256, 0, 0]}
        window = [model.record(0x400000, 0, 0), model.record(0x400000 - 0x100 + 0x7FFDA0, 0, 1000)]
        _, along = model.kernels(window, offsets, 4)
        self.assertEqual(along[0], [0, 0, 0, 255, 0, 0, 1])
        self.assertEqual(along[1], [0, 0, 0, 255, 0, 0, 1])
        window = [model.record(0x400000, 0, 0), model.record(0x400000 - 0x100 - 0x7FFDA0, 0, 1000)]
        _, along = model.kernels(window, offsets, 4)
        self.assertEqual(along[0], [1, 0, 0, 255, 0, 0, 0])
        self.assertEqual(along[1], [1, 0, 0, 255, 0, 0, 0])

    def test_direction(self):
        # every stage at +256 puts the whole kernel on bin 4
        window = [model.record(0, 0, 256)]
        _, along = model.kernels(window, {"zone_offsets": [256, -256, 0, 0]}, 4)
        self.assertEqual(along[0], [0, 0, 0, 0, 256, 0, 0])
        self.assertEqual(along[1], [0, 0, 256, 0, 0, 0, 0])

    def test_weight_sums(self):
        cross, along = self.weights([-640, -128, 128, 640])
        self.assertEqual(cross, [1, 1, 1, 253, 1, 1, 1])
        self.assertEqual(along[0], cross)
        cross, _ = self.weights([-639, -510, -125, 4, 389, 518])
        self.assertEqual(cross, [0, 1, 0, 251, 0, 1, 0])


class Passes(unittest.TestCase):
    def flat(self, value, weights):
        lines = [[value] * model.LINE_PIXELS] * model.TAPS
        return set(model.smear(weights, [weights] * 4, lines, 4))

    def test_flat_gain(self):
        self.assertEqual(self.flat(4095, [1, 1, 1, 253, 1, 1, 1]), {4095})
        self.assertEqual(self.flat(4095, [0, 1, 0, 251, 0, 1, 0]), {4000})
        self.assertEqual(self.flat(2000, [1, 1, 1, 253, 1, 1, 1]), {2047})
        self.assertEqual(self.flat(2000, [0, 1, 0, 251, 0, 1, 0]), {1953})

    def test_vertical_range(self):
        lines = [[4095] * model.LINE_PIXELS] * model.TAPS
        self.assertEqual(set(model.vertical([[1, 1, 1, 253, 1, 1, 1]] * 4, lines, model.column_zones(4))), {8286})

    def test_edges(self):
        row = [2 * c + 10 for c in range(512)]
        self.assertEqual(model.horizontal([256, 0, 0, 0, 0, 0, 0], row)[:5], [5, 5, 5, 5, 6])
        self.assertEqual(model.horizontal([0, 0, 0, 0, 0, 0, 256], row)[-5:], [515, 516, 516, 516, 516])


class Stream(unittest.TestCase):
    def setUp(self):
        self.lines = [[(17 * c + 101 * n) % 4096 for c in range(512)] for n in range(6)]

    def test_one_line_shift(self):
        # yaw 256 at offset +256 moves zones 0 and 1 to the next line, -256 zones 2 and 3 to the previous
        commands = [wr(model.CONTROL, 1)] + [wr(model.ZONE_OFFSET + z, 256 if z < 2 else -256) for z in range(4)]
        ref = config(commands)
        for pixels in self.lines + [self.lines[-1]] * 3:
            ref += pixel_line(pixels)
        out = model.render(ref, on_path(9, yaw=256), 4)
        self.assertEqual(len(out), 6 * 256)
        for m in range(6):
            got = model.pixels_of(out[256 * m:256 * (m + 1)])
            later = self.lines[min(m + 1, 5)]
            earlier = self.lines[max(m - 1, 0)]
            self.assertEqual(got[:256], later[:256])
            self.assertEqual(got[256:], earlier[256:])

    def test_readback(self):
        ref = config([wr(model.CONTROL, 1), rd(model.LINE_PITCH), rd(model.STATUS), rd(0x7F),
                      wr(model.ALONG_CLAMP, 0xFFF000 | 500), rd(model.ALONG_CLAMP), rd(model.CROSS_CLAMP)])
        ref += pixel_line(self.lines[0])
        out = model.render(ref, on_path(1), 4)
        self.assertEqual(out, [(1, 1, 0x82000100), (1, 1, 0x8100000C), (1, 1, 0xFF000000), (1, 1, 0x830001F4)])

    def test_padding(self):
        beats = pixel_line(self.lines[1])
        short = beats[:10]
        short[-1] = (0, 1, short[-1][2])
        self.assertEqual(model.pixels_of(short), self.lines[1][:20] + [self.lines[1][19]] * 492)
        self.assertEqual(model.pixels_of(beats + beats), self.lines[1])

    def test_status_snapshot(self):
        short = pixel_line(self.lines[0])[:10]
        short[-1] = (0, 1, short[-1][2])
        ref = config([wr(model.CONTROL, 1)]) + short
        ref += config([rd(model.STATUS)]) + pixel_line(self.lines[1])
        ref += config([rd(model.STATUS), wr(model.STATUS, 1), rd(model.STATUS)]) + pixel_line(self.lines[2])
        out = model.render(ref, on_path(3), 4)
        self.assertEqual(out, [(1, 1, 0x81000001), (1, 1, 0x81000000), (1, 1, 0x81000000)])

    def test_line_count(self):
        # a dropped pixel packet is not a line, and SWATH_START does not restart the count
        ref = pixel_line(self.lines[5]) + config([wr(model.CONTROL, 1), rd(model.LINE_COUNT)])
        ref += pixel_line(self.lines[0]) + pixel_line(self.lines[1])
        ref += config([wr(model.LINE_COUNT, 0x123456), rd(model.LINE_COUNT), rd(model.STATUS)])
        ref += pixel_line(self.lines[2])
        ref += config([wr(model.CONTROL, 1), rd(model.LINE_COUNT, 0xFFFFFF)]) + pixel_line(self.lines[3])
        out = model.render(ref, on_path(4), 4)
        self.assertEqual(out, [(1, 1, 0x85000000), (1, 1, 0x85000002), (1, 1, 0x81000000), (1, 1, 0x85000003)])

    def test_line_count_wrap(self):
        renderer = model.Renderer(on_path(2), 4)
        renderer.line_count = 0xFFFFFE
        ref = config([rd(model.LINE_COUNT)]) + pixel_line(self.lines[0])
        ref += config([rd(model.LINE_COUNT)]) + pixel_line(self.lines[1])
        for beat in ref:
            renderer.beat(*beat)
        self.assertEqual(renderer.finish(), [(1, 1, 0x85FFFFFF), (1, 1, 0x85000000)])

    def test_framing_and_records(self):
        # a pixel packet before the first configuration packet takes no record
        ref = pixel_line(self.lines[5]) + config([wr(model.CONTROL, 1)])
        for pixels in self.lines:
            ref += pixel_line(pixels)
        full = model.render(ref, on_path(6), 4)
        self.assertEqual(len(full), 3 * 256)
        self.assertEqual(full, model.render(ref[256:], on_path(6), 4))
        cut = model.render(ref, on_path(4), 4)
        self.assertEqual(cut, full[:256])


if __name__ == "__main__":
    unittest.main()
