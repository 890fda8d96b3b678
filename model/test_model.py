"""Checks of the model against figures worked by hand from the specification."""

import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cfr_model as model  # noqa: E402
import gen_cases  # noqa: E402


def test_reciprocal_table_ends():
    assert model.RECIPROCAL[0] == 4064
    assert model.RECIPROCAL[127] == 2048
    assert all(value < 4096 for value in model.RECIPROCAL)


def test_reciprocal_never_above_inverse():
    for value in range(1, 1 << 16):
        k, r = model.reciprocal(value)
        assert r * value <= 1 << (12 + k)


def test_estimate_at_45_degrees():
    # 21818 + (3 * 21818 >> 3) = 21818 + 8181
    assert model.magnitude(21818, 21818) == 29999
    assert model.magnitude(-32768, -32768) == 45056


def test_factor_for_zero_threshold():
    for peak_magnitude in (1, 2, 255, 256, 20000, 45056):
        assert model.cancel_factor(peak_magnitude, 0) == 1023


def test_factor_range():
    for peak_magnitude in range(1, 45057, 7):
        for threshold in (0, peak_magnitude // 2, peak_magnitude - 1):
            assert 1 <= model.cancel_factor(peak_magnitude, threshold) <= 1023


def test_review_sample_is_clipped():
    # the sample of 30855 true magnitude that an uncorrected compare lets through
    i, q, scaled = model.hard_clip(21818, 21818, 1, 30000)
    assert scaled
    assert i * i + q * q <= 30000 ** 2


def test_clip_bound_over_phase_sweep():
    for threshold in (2048, 12000, 20000, 25000, 30000, 32767, 40000):
        for step in range(0, 3600):
            angle = math.radians(step / 10)
            for radius in (46341, 32767, 1.03 * threshold, 1.001 * threshold, 0.99 * threshold):
                i = max(-32768, min(32767, round(radius * math.cos(angle))))
                q = max(-32768, min(32767, round(radius * math.sin(angle))))
                out_i, out_q, _ = model.hard_clip(i, q, 1, threshold)
                assert out_i * out_i + out_q * out_q <= threshold * threshold, (threshold, i, q)
                assert abs(out_i) <= abs(i) and abs(out_q) <= abs(q)


def arming_case(gaps):
    """One pulse on antenna 9 with the given gaps between its start sample and the sample after the peak."""
    case = gen_cases.Case(f"margin{gaps}", 900, seed=7)
    gen_cases.start_case(case, [0])
    case.write(0, 1, model.ADDRESS_CANCEL_THRESHOLD, 10000)
    case.write(0, 1, model.ADDRESS_CTRL, gen_cases.ctrl_value(cancel=1))
    antenna = 9
    following = 800
    case.valid[gen_cases.RESET_CYCLES + 6:, antenna] = True
    first = following - 33 - gaps
    case.valid[first + 10:first + 10 + gaps, antenna] = False
    case.data_i[:, antenna] = 100
    case.data_i[following - 1, antenna] = 20000
    case.run()
    partition = case.model.partitions[1]
    return partition.grant_count, partition.drop_count, case.model.statistics["pulses"]


def test_arming_margin_of_ten_gaps():
    assert arming_case(10) == (1, 0, 1)
    assert arming_case(11) == (1, 1, 0)


class Lane:
    """Drives the configuration lane of the model with no samples."""

    def __init__(self):
        self.model = model.CfrModel()
        self.idle = [0] * model.ANTENNAS
        for _ in range(model.RESET_DELAY + 2):
            self.step(rst_n=0)
        while not self.model.cfg_ready:
            self.step()

    def step(self, rst_n=1, cfg_valid=0, cfg_data=0, rsp_ready=1):
        return self.model.step(rst_n, self.idle, self.idle, self.idle, cfg_valid, cfg_data, rsp_ready)

    def send(self, header, data):
        """Returns the cycle c of the data word."""
        self.step(cfg_valid=1, cfg_data=header)
        c = self.model.cycle
        self.step(cfg_valid=1, cfg_data=data)
        return c

    def run_to(self, cycle, **options):
        rows = {}
        while self.model.cycle <= cycle:
            now = self.model.cycle
            rows[now] = self.step(**options)
        return rows


def test_register_write_held_from_c_plus_5():
    lane = Lane()
    c = lane.send((2 << 24) | model.ADDRESS_HOLDOFF, 9)
    lane.run_to(c + 3)
    assert lane.model.partitions[2].holdoff == model.HOLDOFF_RESET
    lane.run_to(c + 4)
    assert lane.model.partitions[2].holdoff == 9


def test_read_response_from_c_plus_8():
    lane = Lane()
    c = lane.send((1 << 31) | (model.TARGET_TOP << 24) | model.ADDRESS_CONFIG, 0)
    rows = lane.run_to(c + 9, rsp_ready=0)
    assert [rows[c + k]["rsp_valid"] for k in range(1, 10)] == [0] * 7 + [1, 1]
    assert rows[c + 8]["rsp_data"] == model.GENERATORS | (model.PARTITIONS << 8)
    assert not any(rows[c + k]["cfg_ready"] for k in range(1, 10))


def test_kernel_write_ready_at_c_plus_10():
    lane = Lane()
    c = lane.send((model.TARGET_TOP << 24) | model.ADDRESS_KERNEL, 0x123456)
    rows = lane.run_to(c + 10)
    assert [rows[c + k]["cfg_ready"] for k in range(1, 11)] == [0] * 9 + [1]
