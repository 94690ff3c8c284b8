# ===========================================================================
# test_cases.py : committed test cases and their checker
# ===========================================================================

import shutil

import numpy as np
import pytest

from model import check_cases, decoder, gen_cases
from model.casefiles import case_names, case_path, read_case
from model.modular import less, modular_min

CASES = ["workload", "noisy", "iter1", "iter8", "mixed", "clean", "apriori", "enable_write", "enable_reset",
         "frame_time"]


def copy_case(name, destination):
    for kind in ("sym", "dec", "sent", "cfg"):
        shutil.copy(case_path(gen_cases.CASE_DIRECTORY, name, kind), destination)


def test_every_case_is_present():
    assert case_names(gen_cases.CASE_DIRECTORY) == sorted(CASES)


def test_cases_match_the_model():
    assert check_cases.main([]) == 0


def test_checker_fails_on_a_corrupted_expected_word(tmp_path):
    copy_case("iter1", tmp_path)
    path = case_path(tmp_path, "iter1", "dec")
    lines = path.read_text().splitlines()
    lines[100] = f"{int(lines[100], 16) ^ 0x10:08x}"
    path.write_text("\n".join(lines) + "\n")
    assert check_cases.main(["--directory", str(tmp_path), "iter1"]) == 1


def test_checker_fails_on_a_misplaced_sym_last(tmp_path):
    copy_case("iter1", tmp_path)
    path = case_path(tmp_path, "iter1", "sym")
    lines = path.read_text().splitlines()
    lines[2 + 1022] = f"{int(lines[2 + 1022], 16) | 1 << 24:07x}"
    path.write_text("\n".join(lines) + "\n")
    assert check_cases.main(["--directory", str(tmp_path), "iter1"]) == 1


def test_checker_fails_on_a_missing_file(tmp_path):
    copy_case("iter1", tmp_path)
    case_path(tmp_path, "iter1", "cfg").unlink()
    assert check_cases.main(["--directory", str(tmp_path)]) == 1
    assert check_cases.main(["--directory", str(tmp_path), "iter1"]) == 1


def test_generator_is_deterministic(tmp_path):
    for name, seed, amplitude, es_n0_db, settings in gen_cases.CASES:
        if name in ("iter1", "clean"):
            gen_cases.write_case(tmp_path, name, seed, amplitude, es_n0_db, settings)
            for kind in ("sym", "dec", "sent", "cfg"):
                written = case_path(tmp_path, name, kind).read_text()
                assert written == case_path(gen_cases.CASE_DIRECTORY, name, kind).read_text()


def test_same_symbol_cases_tell_their_settings_apart():
    for name, seed, amplitude, es_n0_db, settings in gen_cases.SAME_SYMBOL_CASES:
        frames = read_case(gen_cases.CASE_DIRECTORY, name)
        assert [(f["iterations"], f["shift"]) for f in frames] == settings
        assert all(f["beats"] == frames[0]["beats"] for f in frames)
        if name in gen_cases.DISTINCT_WORD_CASES:
            words = [tuple(f["expected"]) for f in frames]
            assert len(set(words)) == len(words)


def test_generator_refuses_settings_with_equal_words(tmp_path, monkeypatch):
    monkeypatch.setattr(gen_cases, "decode_frame", lambda beats, iterations, shift: [0] * 128)
    with pytest.raises(ValueError):
        gen_cases.write_case(tmp_path, "enable_write", 1800, gen_cases.AMPLITUDE, gen_cases.LOW_ES_N0_DB,
                             [(0, 5), (2, 4)], same_symbols=True)


def test_noisy_case_keeps_errors_and_clean_case_saturates():
    from model.casefiles import read_case
    from model.channel import unpack_beat

    noisy = read_case(gen_cases.CASE_DIRECTORY, "noisy")
    errors = [check_cases.bit_errors(f["expected"], f["sent"]) for f in noisy]
    assert any(errors)
    clean = read_case(gen_cases.CASE_DIRECTORY, "clean")
    samples = [s for f in clean for beat in f["beats"] for s in unpack_beat(beat)]
    assert min(samples) == -32 and max(samples) == 31
    assert all(f["expected"] == f["sent"] for f in clean)


def test_apriori_case_decisions_rest_on_bit_5_of_the_apriori_values():
    # Bit 5 of one pair value's a-priori value is cleared in the outer bit
    # costs of the last half. Every pair value in every sub-block must then
    # change at least one decision.
    changed = np.zeros((decoder.PAIR_VALUES, 4), dtype=int)
    for case_frame in read_case(gen_cases.CASE_DIRECTORY, "apriori"):
        last = {}

        def keep_outer(iteration, kind, core, extrinsic, store):
            if kind == "outer":
                last["core"] = core

        decoder.decode_frame(case_frame["beats"], case_frame["iterations"], case_frame["shift"],
                             trace=keep_outer)
        core = last["core"]
        assert (core["apriori"] >= 32).any()
        for x in range(decoder.PAIR_VALUES):
            apriori = core["apriori"].copy()
            apriori[:, :, x] &= ~32
            full = (core["alpha"][:, :, :, None] + apriori[:, :, decoder.OUTER_PAIR]
                    + core["beta_next"][:, :, decoder.OUTER_NEXT])
            bit_cost = modular_min(full, "outer bit sums", axis=2)
            decision = less(bit_cost[:, :, 1], bit_cost[:, :, 0]).astype(np.int64)
            changed[x] += (decision != core["decision"]).sum(axis=1)
    assert (changed > 0).all(), changed
