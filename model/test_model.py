#!/usr/bin/env python3
"""Rouen-CHE reference model tests"""

import random
import sys
import unittest
from fractions import Fraction
from pathlib import Path

import che_model as model

CASES_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"


def half_away_reference(value, shift):
    fraction = Fraction(value, 1 << shift)
    magnitude = int(abs(fraction) + Fraction(1, 2))
    return magnitude if fraction >= 0 else -magnitude


def random_window(rng):
    return [rng.getrandbits(64) for _ in range(model.WINDOW_CHIPS)]


def empty_region():
    return [[[(0, 0)] * model.TAPS for _ in range(model.ANTENNAS)] for _ in range(model.PHASES)]


def correlate_by_passes(window, midamble, lanes):
    """Correlate in the lane and pass order of the correlator pipeline."""
    region = empty_region()
    for p in range(model.TAPS // lanes):
        sums = [[[[0, 0] for _ in range(model.ANTENNAS)] for _ in range(model.PHASES)] for _ in range(lanes)]
        for w in range(model.TAPS):
            samples = model.unpack_sample(window[model.FIRST_MIDAMBLE_CHIP + (lanes * p + w) % model.TAPS])
            for lane in range(lanes):
                code = -midamble[(w - lane) % model.TAPS]
                for phase in range(model.PHASES):
                    for antenna in range(model.ANTENNAS):
                        re, im = model.rotate(samples[antenna][phase], code)
                        sums[lane][phase][antenna][0] += re
                        sums[lane][phase][antenna][1] += im
        for lane in range(lanes):
            for phase in range(model.PHASES):
                for antenna in range(model.ANTENNAS):
                    region[phase][antenna][lanes * p + lane] = tuple(sums[lane][phase][antenna])
    return region


def check_set(expected, actual, count):
    mismatches = model.compare_words(expected, actual, count)
    assert not mismatches, f"set differs at {len(mismatches)} addresses, first 0x{mismatches[0]:03x}"


def check_fail_registers(expected, actual):
    for sram, (wanted, seen) in enumerate(zip(expected, actual)):
        assert wanted == seen, f"{model.MBIST_SRAMS[sram]}: MBIST_FAIL {seen:08x}, expected {wanted:08x}"
    assert len(expected) == len(actual), f"{len(actual)} fail registers, expected {len(expected)}"


def first_failure(fault):
    result = model.march_test(model.MBIST_WIDTHS[fault.sram], fault)
    return None if result.passed else (result.address, result.element, result.background)


def read_hex(path):
    lines = path.read_text().splitlines()
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


class Rounding(unittest.TestCase):

    def test_half_away_examples(self):
        for value, shift, expected in [(5, 1, 3), (-5, 1, -3), (3, 1, 2), (-3, 1, -2), (6, 2, 2),
                                       (-6, 2, -2), (5, 2, 1), (7, 2, 2), (-7, 2, -2), (-9, 0, -9)]:
            self.assertEqual(model.round_half_away(value, shift), expected, (value, shift))

    def test_half_away_against_fractions(self):
        for shift in range(6):
            for value in range(-300, 301):
                self.assertEqual(model.round_half_away(value, shift), half_away_reference(value, shift))

    def test_half_even_against_fractions(self):
        # Python rounds a Fraction half to even
        for shift in range(6):
            for value in range(-300, 301):
                self.assertEqual(model.round_half_even(value, shift), round(Fraction(value, 1 << shift)))

    def test_half_even_examples(self):
        for value, shift, expected in [(5, 1, 2), (7, 1, 4), (-5, 1, -2), (-7, 1, -4), (-1, 1, 0),
                                       (1, 1, 0), (10, 2, 2), (11, 2, 3), (9, 2, 2)]:
            self.assertEqual(model.round_half_even(value, shift), expected, (value, shift))

    def test_response_saturation(self):
        self.assertEqual(model.round_response(4093, 1), 2047)
        self.assertEqual(model.round_response(4095, 1), 2047)
        self.assertEqual(model.round_response(-4095, 1), -2048)
        self.assertEqual(model.round_response(-4097, 1), -2048)
        self.assertEqual(model.round_response(-300000, 0), -2048)

    def test_block_saturation(self):
        self.assertEqual(model.round_block(40000, 0), 32767)
        self.assertEqual(model.round_block(-40000, 0), -32768)
        self.assertEqual(model.round_block(65535, 1), 32767)
        self.assertEqual(model.round_block(-65537, 1), -32768)


class Words(unittest.TestCase):

    def test_sample_fields(self):
        samples = [[(1, 2), (3, 4)], [(-128, 127), (-1, 5)]]
        word = model.pack_sample(samples)
        self.assertEqual(word >> 48, 0xFF05)
        self.assertEqual((word >> 32) & 0xFFFF, 0x807F)
        self.assertEqual(word & 0xFFFF, 0x0102)
        self.assertEqual(model.unpack_sample(word), samples)

    def test_register_round_trip(self):
        rng = random.Random(3)
        settings = model.Settings(
            midamble=[rng.randrange(4) for _ in range(model.TAPS)],
            codes=[[rng.randrange(4) for _ in range(16)] for _ in range(7)],
            wstart=[rng.randrange(128) for _ in range(7)],
            cr_shift=15, block_shift=31, track_target=0xA5, track_shift=9, window_offset=0x3FF)
        writes = settings.register_writes()
        self.assertLessEqual(len(writes), 64)
        self.assertIn((model.REG_SHIFTS, 0x1F0F), writes)
        self.assertIn((model.REG_TRACK, 0x900A5), writes)
        self.assertEqual(model.Settings.from_register_writes(writes), settings)

    def test_jd_map(self):
        self.assertEqual(model.response_address(15, 30), 0x1FE)
        self.assertEqual(model.lag0_address(15, 15), 0x2FF)
        self.assertEqual(model.lag1_address(0, 1), 0x301)
        self.assertEqual(len(model.defined_addresses(5)), 5 * 31 + 2 * 25)
        self.assertNotIn(31, model.defined_addresses(16))
        self.assertNotIn(0x205, model.defined_addresses(5))

    def test_word_layouts(self):
        responses = [[[(-2048, 5)] * 31, [(-1, 2047)] * 31]]
        words = model.jd_words(responses, {(0, 0): (-32768, 1)}, {(0, 0): (32767, -2)})
        self.assertEqual(words[0], 0xFFFF07FFF8000005)
        self.assertEqual(words[31], 0)
        self.assertEqual(words[0x200], 0x8000_0001)
        self.assertEqual(words[0x300], 0x7FFF_FFFE)


class Correlation(unittest.TestCase):

    def test_pipeline_order(self):
        rng = random.Random(11)
        window = random_window(rng)
        midamble = [rng.randrange(4) for _ in range(model.TAPS)]
        direct = model.correlate(window, midamble)
        for lanes in (8, 16, 32):
            self.assertEqual(correlate_by_passes(window, midamble, lanes), direct, lanes)

    def test_delayed_midamble(self):
        rng = random.Random(12)
        midamble = [rng.randrange(4) for _ in range(model.TAPS)]
        window = [0] * model.WINDOW_CHIPS
        for n in range(model.TAPS):
            value = model.rotate((100, -3), midamble[(n - 37) % model.TAPS])
            window[model.FIRST_MIDAMBLE_CHIP + n] = model.pack_sample([[(0, 0), value], [(0, 0), (0, 0)]])
        region = model.correlate(window, midamble)
        self.assertEqual(region[1][0][37], (12800, -384))
        self.assertEqual(region[0][0][37], (0, 0))

    def test_most_negative_sum(self):
        word = model.pack_sample([[(-128, -128)] * 2] * 2)
        region = model.correlate([word] * model.WINDOW_CHIPS, [0] * model.TAPS)
        self.assertEqual(region[1][1][127], (-16384, -16384))


class Tracker(unittest.TestCase):

    def test_first_largest_and_wrap(self):
        regions = [empty_region() for _ in range(model.REGIONS)]
        regions[0][1][0][100] = (30, 40)
        regions[2][0][1][101] = (50, 0)
        regions[1][0][0][0] = (10, 0)
        tracking = model.track(regions, 5, 2)
        self.assertEqual((tracking.peak, tracking.phase, tracking.tap), (201, 1, 100))
        self.assertEqual(tracking.energies[202], 2500)
        self.assertEqual(tracking.fine, 1)
        self.assertEqual(tracking.tc_value, 4 * (201 - 5 - 256) + 1)

    def test_threshold_is_strict(self):
        regions = [empty_region() for _ in range(model.REGIONS)]
        regions[3][0][0][0] = (40, 0)
        regions[3][1][1][127] = (20, 0)
        tracking = model.track(regions, 250, 2)
        self.assertEqual(tracking.peak, 0)
        self.assertEqual(tracking.fine, 0)
        self.assertEqual(tracking.tc_value, 24)
        tracking = model.track(regions, 250, 3)
        self.assertEqual(tracking.fine, -1)

        # Move the neighbour to the late side
        regions[3][1][1][127] = (0, 0)
        regions[3][1][0][0] = (20, 0)
        self.assertEqual(model.track(regions, 250, 2).fine, 0)
        self.assertEqual(model.track(regions, 250, 3).fine, 1)


class MatrixPreparation(unittest.TestCase):

    def test_single_tap_response(self):
        region = empty_region()
        region[1][0][2] = (100, -7)
        code = [1] * 16
        sums = model.combined_sums(region, 1, 120, [code], [10])
        expected = [model.rotate((100, -7), 1)] * 16 + [(0, 0)] * 15
        self.assertEqual(sums[0][0], expected)
        self.assertEqual(sums[0][1], [(0, 0)] * 31)

    def test_twin_at_saturation(self):
        row = [(200, 0)] + [(0, 0)] * 30
        responses = [[row, [(0, 0)] * 31], [[model.rotate(value, 1) for value in row], [(0, 0)] * 31]]
        lag0_sums, lag1_sums = model.block_sums(responses)
        self.assertEqual(lag0_sums[0, 1], (0, 40000))
        lag0, lag1 = model.round_blocks(lag0_sums, lag1_sums, 0)
        self.assertEqual(lag0[0, 1], (0, 32767))
        self.assertEqual(lag0[1, 0], (0, -32768))

        # Negating the stored entry gives -32767, which the checker must reject
        naive = dict(lag0)
        naive[1, 0] = (lag0[0, 1][0], -lag0[0, 1][1])
        expected = model.jd_words(responses, lag0, lag1)
        wrong = model.jd_words(responses, naive, lag1)
        with self.assertRaises(AssertionError):
            check_set(expected, wrong, 2)

    def test_lag1_alignment(self):
        row = [(0, 0)] * 31
        row[20] = (3, 4)
        column = [(0, 0)] * 31
        column[4] = (1, 2)
        lag0_sums, lag1_sums = model.block_sums([[row, [(0, 0)] * 31], [column, [(0, 0)] * 31]])
        self.assertEqual(lag1_sums[0, 1], (11, 2))
        self.assertEqual(lag1_sums[1, 0], (0, 0))
        self.assertEqual(lag0_sums[0, 1], (0, 0))

    def test_checker_ignores_undefined_words(self):
        rng = random.Random(13)
        expected = [rng.getrandbits(64) for _ in range(model.JD_WORDS)]
        corrupted = list(expected)
        corrupted[31] ^= 1
        corrupted[model.lag0_address(4, 5)] ^= 1
        check_set(expected, corrupted, 5)
        corrupted[model.lag1_address(4, 4)] ^= 1 << 40
        with self.assertRaises(AssertionError):
            check_set(expected, corrupted, 5)


class Budget(unittest.TestCase):

    def test_budget_table(self):
        self.assertAlmostEqual(model.warmup_cycles(16, 16)["total"], 17900, delta=100)
        self.assertAlmostEqual(model.warmup_cycles(8, 16)["total"], 22000, delta=100)
        self.assertEqual(model.warmup_cycles(16, 16)["lag-0 block"], 4712)
        self.assertEqual(model.warmup_cycles(16, 16)["lag-1 block"], 3840)
        for lanes in (8, 16, 32):
            self.assertLess(model.warmup_cycles(lanes, 16)["total"], 28000)


class MemoryTest(unittest.TestCase):

    def test_timing(self):
        self.assertEqual(model.BACKGROUND_CYCLES, 5120)
        self.assertEqual(model.LAST_ACCESS_EDGE, 35843)
        self.assertEqual(model.MBIST_BUSY_CYCLES, 35846)

    def test_backgrounds(self):
        self.assertEqual(model.background_word(0, 64), 0)
        self.assertEqual(model.background_word(1, 64), 0xAAAA_AAAA_AAAA_AAAA)
        self.assertEqual(model.background_word(3, 64), 0xF0F0_F0F0_F0F0_F0F0)
        self.assertEqual(model.background_word(6, 64), 0xFFFF_FFFF_0000_0000)
        self.assertEqual(model.background_word(5, 32), 0xFFFF_0000)

    def test_operation_order(self):
        operations = []

        class Recording(model.SramArray):
            def write(self, address, data):
                operations.append(("w", address, data))
                super().write(address, data)

            def read(self, address, last=False):
                operations.append(("r", address, last))
                return super().read(address, last)

        original = model.SramArray
        model.SramArray = Recording
        try:
            self.assertTrue(model.march_test(32).passed)
        finally:
            model.SramArray = original

        self.assertEqual(len(operations), 6 * model.BACKGROUND_CYCLES)
        self.assertEqual(operations[:3], [("w", 0, 0), ("w", 1, 0), ("w", 2, 0)])
        self.assertEqual(operations[512:514], [("r", 0, False), ("w", 0, 0xFFFF_FFFF)])
        self.assertEqual(operations[3 * 512:3 * 512 + 2], [("r", 0, False), ("w", 0, 0)])
        self.assertEqual(operations[5 * 512:5 * 512 + 2], [("r", 511, False), ("w", 511, 0xFFFF_FFFF)])
        self.assertEqual(operations[model.BACKGROUND_CYCLES], ("w", 0, 0xAAAA_AAAA))
        self.assertEqual(operations[-1], ("r", 511, True))
        self.assertEqual(sum(1 for operation in operations if operation[0] == "r" and operation[2]), 1)

    def test_fault_free(self):
        result = model.run_memory_test()
        self.assertEqual(result.fail_registers, [0] * 6)
        self.assertEqual(result.status, 0x0002)
        self.assertEqual(result.busy_cycles, 35846)

    def test_fail_register_fields(self):
        self.assertEqual(model.MarchResult(False, 0x1C7, 5, 6).fail_register, 0x8006_51C7)
        self.assertEqual(model.MarchResult(True, 0x1C7, 5, 6).fail_register, 0)

    def test_stuck_at(self):
        self.assertEqual(first_failure(model.PlantedFault(model.FAULT_STUCK_AT, 0, 0x010, 3, v=1)), (0x010, 1, 0))
        self.assertEqual(first_failure(model.PlantedFault(model.FAULT_STUCK_AT, 5, 0x1FF, 31, v=0)), (0x1FF, 2, 0))

    def test_transition(self):
        self.assertEqual(first_failure(model.PlantedFault(model.FAULT_TRANSITION, 1, 0x0AB, 0, v=1)), (0x0AB, 2, 0))
        self.assertEqual(first_failure(model.PlantedFault(model.FAULT_TRANSITION, 5, 0x0AB, 30, v=0)), (0x0AB, 3, 0))

    def test_aliased(self):
        # The higher of the two addresses reads the 1 written through the lower one in M1
        self.assertEqual(first_failure(model.PlantedFault(model.FAULT_ALIASED, 2, 0x0C7, a2=0x1C7)), (0x1C7, 1, 0))
        self.assertEqual(first_failure(model.PlantedFault(model.FAULT_ALIASED, 2, 0x1C7, a2=0x0C7)), (0x1C7, 1, 0))
        sram = model.SramArray(64, model.PlantedFault(model.FAULT_ALIASED, 2, 0x0C7, a2=0x1C7))
        sram.write(0x1C7, 5)
        self.assertEqual((sram.words[0x0C7], sram.words[0x1C7], sram.read(0x0C7)), (5, 0, 5))

    def test_coupling(self):
        # Element by the value set and by which cell the march reaches first
        for a1, a2, v, element in [(10, 20, 1, 1), (20, 10, 0, 2), (20, 10, 1, 3), (10, 20, 0, 4)]:
            fault = model.PlantedFault(model.FAULT_COUPLING, 4, a1, 1, a2, 2, v)
            self.assertEqual(first_failure(fault), (a2, element, 0), fault)

    def test_coupling_acts_after_the_write(self):
        sram = model.SramArray(64, model.PlantedFault(model.FAULT_BIT_COUPLING, 0, 7, 5, 7, 41, 0))
        sram.write(7, 1 << 5 | 1 << 41)
        self.assertEqual(sram.read(7), 1 << 5)
        sram.write(7, 1 << 5 | 1 << 41)
        self.assertEqual(sram.read(7), 1 << 5 | 1 << 41)

    def test_bit_coupling(self):
        fault = model.PlantedFault(model.FAULT_BIT_COUPLING, 4, 7, 5, 7, 41, 0)
        self.assertEqual(first_failure(fault), (7, 2, 0))

        # Setting a 1 shows first in the background whose stripes part the two bits. Element 1 means that
        # the M0 write over the previous background's word made the aggressor rise.
        for sram, i, j, element, background in [(4, 5, 41, 1, 3), (4, 0, 32, 2, 6), (4, 1, 0, 1, 1),
                                                (5, 7, 23, 2, 5), (5, 31, 15, 3, 5)]:
            fault = model.PlantedFault(model.FAULT_BIT_COUPLING, sram, 0x0B2, i, 0x0B2, j, 1)
            self.assertEqual(first_failure(fault), (0x0B2, element, background), fault)
            self.assertEqual(((i ^ j) & -(i ^ j)).bit_length(), background)

    def test_random_faults_are_detected(self):
        rng = random.Random(14)
        for kind in range(model.FAULT_STUCK_AT, model.FAULT_LAST_READ):
            for _ in range(3):
                sram = rng.randrange(6)
                width = model.MBIST_WIDTHS[sram]
                a1, a2 = rng.sample(range(model.MBIST_WORDS), 2)
                i, j = rng.sample(range(width), 2)
                if kind == model.FAULT_BIT_COUPLING:
                    a2 = a1
                fault = model.PlantedFault(kind, sram, a1, i, a2, j, rng.randrange(2))
                self.assertIsNotNone(first_failure(fault), fault)

    def test_last_read(self):
        self.assertEqual(first_failure(model.PlantedFault(model.FAULT_LAST_READ, 3, i=40)), (0x1FF, 5, 6))
        self.assertEqual(first_failure(model.PlantedFault(model.FAULT_LAST_READ, 5, i=0)), (0x1FF, 5, 5))

    def test_select_and_status(self):
        fault = model.PlantedFault(model.FAULT_STUCK_AT, 3, 0x100, 12, v=1)
        result = model.run_memory_test(0x3F, fault)
        self.assertEqual(result.fail_registers, [0, 0, 0, 0x8000_1100, 0, 0])
        self.assertEqual(result.status, 0x0802)
        result = model.run_memory_test(0x37, fault)
        self.assertEqual(result.fail_registers, [0] * 6)
        self.assertEqual(result.status, 0x0002)
        self.assertEqual(model.run_memory_test(0, fault).busy_cycles, 35846)
        with self.assertRaises(ValueError):
            model.run_memory_test(0x40)

    def test_fault_words(self):
        fault = model.PlantedFault(model.FAULT_COUPLING, 5, 0x1FF, 1, 0x001, 62, 1)
        self.assertEqual(fault.word(), 0x45FF_8201_FA00_0000)
        self.assertEqual(model.PlantedFault.from_word(fault.word()), fault)
        with self.assertRaises(ValueError):
            model.PlantedFault.from_word(fault.word() | 1)

    def test_invalid_faults(self):
        for fault in [model.PlantedFault(model.FAULT_COUPLING, 0, 9, 1, 9, 2),
                      model.PlantedFault(model.FAULT_ALIASED, 0, 9, a2=9),
                      model.PlantedFault(model.FAULT_BIT_COUPLING, 0, 9, 3, 9, 3),
                      model.PlantedFault(model.FAULT_BIT_COUPLING, 0, 9, 3, 10, 4),
                      model.PlantedFault(model.FAULT_STUCK_AT, 5, 9, 32),
                      model.PlantedFault(model.FAULT_STUCK_AT, 6, 9, 0),
                      model.PlantedFault(7, 0)]:
            with self.assertRaises(ValueError, msg=str(fault)):
                model.run_memory_test(0x3F, fault)

    def test_wrong_expected_value_fails(self):
        fault = model.PlantedFault(model.FAULT_TRANSITION, 2, 0x155, 17, v=0)
        actual = model.run_memory_test(0x3F, fault).fail_registers
        check_fail_registers([0, 0, 0x8000_3155, 0, 0, 0], actual)
        for wrong in ([0, 0, 0x8000_4155, 0, 0, 0], [0, 0, 0x8001_3155, 0, 0, 0], [0, 0, 0x8000_3154, 0, 0, 0],
                      [0, 0, 0, 0, 0, 0], [0, 0, 0x8000_3155, 0, 0]):
            with self.assertRaises(AssertionError, msg=str(wrong)):
                check_fail_registers(wrong, actual)


class Revision(unittest.TestCase):

    def test_release_words(self):
        self.assertEqual(model.revision_word(0), 0x0000_1400)
        self.assertEqual(model.revision_word(1), 0x0000_1401)
        self.assertEqual(model.revision_word(15), 0x0000_140F)

    def test_metal_out_of_range(self):
        for metal in (-1, 16):
            with self.assertRaises(ValueError, msg=str(metal)):
                model.revision_word(metal)

class CommittedCase(unittest.TestCase):

    def test_small_case(self):
        folder = CASES_FOLDER / "small"
        summary = read_hex(folder / "case.hex")
        writes = []
        for word in read_hex(folder / "regs.hex"):
            if word == (1 << 48) - 1:
                break
            writes.append((word >> 32, word & 0xFFFFFFFF))
        settings = model.Settings.from_register_writes(writes)
        self.assertEqual(settings.code_count, summary[2])
        self.assertEqual(settings.window_offset, summary[3])

        samples = read_hex(folder / "windows.hex")
        windows = [samples[model.WINDOW_CHIPS * w:model.WINDOW_CHIPS * (w + 1)] for w in range(summary[0])]
        sets = model.run_scenario(settings, windows)
        self.assertEqual(len(sets), summary[1])
        self.assertEqual([model.to_unsigned(matrix.tracking.tc_value, 16) for matrix in sets],
                         read_hex(folder / "expect_tc.hex"))
        expected = read_hex(folder / "expect_sets.hex")
        for index, matrix in enumerate(sets):
            check_set(expected[model.JD_WORDS * index:model.JD_WORDS * (index + 1)], matrix.words, summary[2])

    def test_mbist_case(self):
        folder = CASES_FOLDER / "mbist"
        faults = [model.PlantedFault.from_word(word) for word in read_hex(folder / "faults.mem")]
        expected = read_hex(folder / "expected.mem")
        self.assertEqual(faults[0].kind, model.FAULT_NONE)
        self.assertEqual(len(expected), 6 * len(faults))
        for line, fault in enumerate(faults):
            result = model.run_memory_test(model.MBIST_SELECT_ALL, fault)
            check_fail_registers(expected[6 * line:6 * line + 6], result.fail_registers)

    def test_revision_case(self):
        words = read_hex(CASES_FOLDER / "revision_expected.mem")
        self.assertEqual(words, [model.revision_word(metal) for metal in range(model.METAL_REVISIONS)])


if __name__ == "__main__":
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(stream=sys.stdout, verbosity=2).run(suite)
    failed = len(result.failures) + len(result.errors)
    print(f"{result.testsRun - failed} passed, {failed} failed")
    sys.exit(0 if result.wasSuccessful() else 1)
