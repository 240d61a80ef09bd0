"""Reset tracing and crossing rules of the reset-domain crossing check, on hand-written netlists.

make rdc-check runs the check on the synthesized netlist with the kit's Liberty
files. These cases use a small Liberty file of the same cell names
(tests/cases/rdc_good/cells.lib) and see every failure that the check knows.
"""
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import rdc_check  # noqa: E402

GOOD = ROOT / "tests" / "cases" / "rdc_good"
BAD = ROOT / "tests" / "cases" / "rdc_bad"
CELLS = GOOD / "cells.lib"
RESETS = ["core_rst_n", "cfg_rst_n"]


def check(case, netlist=None, liberty=None, files=None):
    return rdc_check.check(str(netlist or case / "netlist.v"), [str(liberty or CELLS)], str(files or case / "files.f"),
                           ["sync_2ff"], ["reset_sync"], RESETS)


def run(case, crossings):
    command = [sys.executable, str(ROOT / "scripts" / "rdc_check.py"), "--netlist", str(case / "netlist.v"),
               "--liberty", str(CELLS), "--rtl", str(case / "files.f"), "--synchronizer", "sync_2ff",
               "--reset-synchronizer", "reset_sync", "--resets", *RESETS, "--test-inputs", "test_mode", "scan_en",
               "--crossings", str(crossings)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def verdict(output):
    line = output.strip().splitlines()[-1]
    return line.rsplit(" (", 1)[0]


def roots(design, name):
    trace = rdc_check.ResetTrace(design, rdc_check.held_test_inputs(design))
    for index, instance in enumerate(design.netlist.instances):
        if rdc_check.display(instance.name) == name:
            return set(trace.instance(index))
    raise KeyError(name)


# RESET TRACING
def test_test_inputs_are_found_on_test_pins():
    design, ignored, _, _, _ = check(GOOD)
    assert ignored == {"scan_en", "test_mode"}


def test_resets_pass_through_synchronizers_and_logic():
    design, _, _, _, _ = check(GOOD)
    assert roots(design, "count") == {"core_rst_n"}
    assert roots(design, "u_cfg.value") == {"cfg_rst_n"}
    assert roots(design, "u_core_sync.stage[1]") == {"core_rst_n"}


def test_reset_from_a_flop_without_reset_names_that_flop():
    design, _, _, _, _ = check(GOOD)
    assert roots(design, "copy") == {"level"}
    assert roots(design, "level") == set()


# CROSSINGS
def crossing_set(crossings):
    return {(crossing.source, crossing.destination, crossing.kind, tuple(crossing.pins),
             tuple(sorted(crossing.destination_resets)), crossing.status) for crossing in crossings}


def test_every_destination_kind():
    _, _, crossings, exempt_flops, cleared = check(GOOD)
    assert exempt_flops == 7
    assert cleared == {"core_rst_n": 4, "cfg_rst_n": 7}
    assert crossing_set(crossings) == {
        ("u_cfg.value", "copy", "flop", ("D",), ("level",), None),
        ("count", "u_gate.u_cell", "gate", ("GATE",), (), None),
        ("count", "u_cfg.latched", "latch", ("GATE",), ("cfg_rst_n",), None),
        ("count", "u_ram.u_macro", "macro", ("A",), (), None),
        ("count", "u_cfg.g_sync[0].u_count_sync.stage[0]", "flop", ("D",), ("cfg_rst_n",), "exempt"),
    }


def test_scan_data_and_clocks_are_no_destinations():
    _, _, crossings, _, _ = check(GOOD)
    destinations = {crossing.destination for crossing in crossings}
    # value takes count only on its scan data pin, and core_copy shares count's reset.
    assert "u_cfg.value" not in destinations
    assert "core_copy" not in destinations
    assert "cfg_copy" not in destinations


def test_good_case_passes():
    status, output = run(GOOD, GOOD / "crossings.toml")
    assert status == 0, output
    assert verdict(output) == "rdc_check: 5 crossings, 1 exempt, 4 listed, 0 unlisted, 0 stale entries: PASS"


def test_bad_case_fails_on_the_planted_crossing_and_the_stale_entry():
    status, output = run(BAD, BAD / "crossings.toml")
    assert status == 1
    assert "unlisted  u_core.count  core_rst_n  u_cfg.flag  cfg_rst_n  flop  D" in output
    assert "stale entry: source 'u_core.count*', destination 'u_cfg.mode*'" in output
    assert verdict(output) == "rdc_check: 2 crossings, 1 exempt, 0 listed, 1 unlisted, 1 stale entries: FAIL"


def test_unlisted_crossing_fails(tmp_path):
    entries = (GOOD / "crossings.toml").read_text().split("\n\n")
    crossings = tmp_path / "crossings.toml"
    crossings.write_text("\n\n".join(entries[1:]))
    status, output = run(GOOD, crossings)
    assert status == 1
    assert "unlisted  u_cfg.value  cfg_rst_n  copy  level  flop  D" in output
    assert verdict(output) == "rdc_check: 5 crossings, 1 exempt, 3 listed, 1 unlisted, 0 stale entries: FAIL"


# INPUTS THAT MUST FAIL
def edited(tmp_path, case, old, new):
    text = (case / "netlist.v").read_text()
    assert old in text
    netlist = tmp_path / "netlist.v"
    netlist.write_text(text.replace(old, new, 1))
    return netlist


@pytest.mark.parametrize("old, new, message", [
    ("sg13g2_inv_1 count_toggle", "sg13g2_mystery_1 count_toggle", "cell sg13g2_mystery_1 is in no Liberty file"),
    (".Y(count_next),", ".Z(count_next),", "cell sg13g2_inv_1 has no pin Z"),
    (".DLY(one),", ".DLY(count),", "pin DLY of ram_1 has no known role and is not tied off"),
    (".Y(count_next),", ".Y(count_next) .A(one),", "cannot parse the netlist"),
    ("endmodule", "", "cannot parse the netlist (unexpected end)"),
    (".Q(core_copy),", ".Q(count),", "net count has more than one driver"),
])
def test_netlist_faults(tmp_path, old, new, message):
    with pytest.raises(rdc_check.CheckError, match=message.replace("(", r"\(").replace(")", r"\)")):
        check(GOOD, netlist=edited(tmp_path, GOOD, old, new))


def test_cell_with_unknown_pin_role(tmp_path):
    liberty = tmp_path / "cells.lib"
    text = CELLS.read_text()
    old = '      direction : output;\n      function : "A";'
    assert old in text
    liberty.write_text(text.replace(old, '      direction : output;\n      function : "1";'))
    with pytest.raises(rdc_check.CheckError, match=r"cell sg13g2_buf_1: inputs \['A'\] reach no output function"):
        check(GOOD, liberty=liberty)


def test_unparsable_liberty(tmp_path):
    liberty = tmp_path / "cells.lib"
    liberty.write_text(CELLS.read_text().replace("clock_gate_enable_pin : true;", "clock_gate_enable_pin : { true;"))
    with pytest.raises(rdc_check.CheckError, match="cannot parse the Liberty file"):
        check(GOOD, liberty=liberty)


def test_missing_inputs(tmp_path):
    with pytest.raises(rdc_check.CheckError, match="missing netlist"):
        check(GOOD, netlist=tmp_path / "none.v")
    with pytest.raises(rdc_check.CheckError, match="missing Liberty file"):
        check(GOOD, liberty=tmp_path / "none.lib")
    files = tmp_path / "files.f"
    files.write_text("rtl/none.sv\n")
    with pytest.raises(rdc_check.CheckError, match="missing RTL source"):
        check(GOOD, files=files)
    status, output = run(GOOD, tmp_path / "none.toml")
    assert status == 1
    assert output.startswith("rdc_check: FAIL missing crossing list")


def test_entry_without_reason_fails(tmp_path):
    crossings = tmp_path / "crossings.toml"
    crossings.write_text('[[crossing]]\nsource = "count"\ndestination = "u_ram.*"\nreason = " "\n')
    status, output = run(GOOD, crossings)
    assert status == 1
    assert "crossing 1 has an empty reason" in output


def test_missing_reset_input_fails():
    with pytest.raises(rdc_check.CheckError, match="the netlist has no input mem_rst_n"):
        rdc_check.check(str(GOOD / "netlist.v"), [str(CELLS)], str(GOOD / "files.f"), ["sync_2ff"], ["reset_sync"],
                        ["mem_rst_n"])
