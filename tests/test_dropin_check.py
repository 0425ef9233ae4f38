"""Drop-in check of two abstracts on small hand-written LEF files (pytest)."""

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import dropin_check  # noqa: E402

REFERENCE = """\
VERSION 5.8 ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO trf_slice
  CLASS BLOCK ;
  SIZE 10.5 BY 4.25 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT  0 1.2 0.084 1.224 ;
    END
  END clk_core
  PIN trk_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.32 0 4.344 0.084 ;
    END
  END trk_out_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  1 0.2 2.6 4.05 ;
        RECT  6 0.2 7.6 4.05 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 10.5 4.25 ;
  END
END trf_slice
END LIBRARY
"""


def run(tmp_path, candidate, *options, reference=REFERENCE):
    reference_path = tmp_path / "reference.lef"
    candidate_path = tmp_path / "candidate.lef"
    reference_path.write_text(reference)
    candidate_path.write_text(candidate)
    return dropin_check.main(["--reference", str(reference_path), "--candidate", str(candidate_path), *options])


def fail_lines(capsys):
    return [line for line in capsys.readouterr().out.splitlines() if " FAIL " in line]


def test_equal_passes(tmp_path, capsys):
    assert run(tmp_path, REFERENCE) == 0
    assert fail_lines(capsys) == []


def test_shape_order_and_number_format_pass(tmp_path):
    candidate = REFERENCE.replace(
        "        RECT  1 0.2 2.6 4.05 ;\n        RECT  6 0.2 7.6 4.05 ;",
        "        RECT  6.000 0.20 7.6 4.050 ;\n        RECT 1 .2 2.60 4.05 ;")
    assert candidate != REFERENCE
    assert run(tmp_path, candidate) == 0


def test_moved_pin_fails(tmp_path, capsys):
    candidate = REFERENCE.replace("RECT  4.32 0 4.344 0.084 ;", "RECT  4.368 0 4.392 0.084 ;")
    assert run(tmp_path, candidate) == 1
    lines = fail_lines(capsys)
    assert len(lines) == 1
    assert lines[0].startswith("pin_shapes") and "trk_out_valid" in lines[0]


def test_moved_supply_strap_fails(tmp_path, capsys):
    candidate = REFERENCE.replace("RECT  6 0.2 7.6 4.05 ;", "RECT  6.1 0.2 7.7 4.05 ;")
    assert run(tmp_path, candidate) == 1
    assert "VDD" in fail_lines(capsys)[0]


def test_missing_pin_fails(tmp_path, capsys):
    start = REFERENCE.index("  PIN trk_out_valid")
    end = REFERENCE.index("  PIN VDD")
    assert run(tmp_path, REFERENCE[:start] + REFERENCE[end:]) == 1
    lines = fail_lines(capsys)
    assert lines[0].startswith("pins") and "missing: trk_out_valid" in lines[0]


def test_extra_pin_fails(tmp_path, capsys):
    extra = "  PIN scan_in\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M4 ;\n" \
            "        RECT  0 2.4 0.084 2.424 ;\n    END\n  END scan_in\n"
    candidate = REFERENCE.replace("  PIN VDD", extra + "  PIN VDD")
    assert run(tmp_path, candidate) == 1
    lines = fail_lines(capsys)
    assert lines[0].startswith("pins") and "extra: scan_in" in lines[0]


def test_changed_size_fails(tmp_path, capsys):
    assert run(tmp_path, REFERENCE.replace("SIZE 10.5 BY 4.25", "SIZE 10.5 BY 4.3")) == 1
    assert fail_lines(capsys)[0].startswith("size")


def test_changed_layer_fails(tmp_path, capsys):
    candidate = REFERENCE.replace("      LAYER M4 ;\n        RECT  0 1.2", "      LAYER M6 ;\n        RECT  0 1.2")
    assert candidate != REFERENCE
    assert run(tmp_path, candidate) == 1
    assert "clk_core" in fail_lines(capsys)[0]


def test_changed_direction_fails(tmp_path, capsys):
    assert run(tmp_path, REFERENCE.replace("DIRECTION OUTPUT", "DIRECTION INOUT")) == 1
    assert fail_lines(capsys)[0].startswith("pin_types")


def test_unparsable_port_line_fails(tmp_path, capsys):
    assert run(tmp_path, REFERENCE.replace("RECT  4.32 0 4.344 0.084 ;", "RECT  4.32 0 4.344 ;")) == 1
    assert fail_lines(capsys)[0].startswith("candidate")


def test_missing_file_and_missing_macro_fail(tmp_path, capsys):
    assert dropin_check.main(["--reference", str(tmp_path / "none.lef"), "--candidate", str(tmp_path / "none.lef")]) == 1
    assert run(tmp_path, REFERENCE.replace("trf_slice", "trf_other")) == 1
    assert "no MACRO trf_slice" in capsys.readouterr().out


def test_obstruction_shapes_only_with_option(tmp_path):
    candidate = REFERENCE.replace("     RECT  0 0 10.5 4.25 ;", "     RECT  0 0 10.5 4.2 ;")
    assert run(tmp_path, candidate) == 0
    assert run(tmp_path, candidate, "--obs") == 1
