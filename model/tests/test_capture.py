import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from frx_model import capture  # noqa: E402


def run(folder, *extra):
    return capture.main(["compare", "--sym", str(folder / "sym.hex"), "--llr", str(folder / "llr.hex"),
                         "--ret", str(folder / "ret.hex"), "--dfr", str(folder / "dfr.hex"), *extra])


def flip(path, line, bit):
    lines = path.read_text().splitlines()
    width = len(lines[line])
    lines[line] = f"{int(lines[line], 16) ^ (1 << bit):0{width}x}"
    path.write_text("\n".join(lines) + "\n")


def test_stream_matches_and_corruption_is_found(tmp_path, capsys):
    assert capture.main(["stream", "--out", str(tmp_path), "--modcod", "27", "--seed", "5"]) == 0
    assert run(tmp_path) == 0
    assert "llr: 675 beats match" in capsys.readouterr().out

    flip(tmp_path / "llr.hex", 300, 0)
    assert run(tmp_path) == 1
    assert "llr: MISMATCH at beat 299" in capsys.readouterr().out


def test_deframer_corruption_is_found(tmp_path, capsys):
    capture.main(["stream", "--out", str(tmp_path), "--modcod", "5", "--seed", "6"])
    flip(tmp_path / "dfr.hex", 10, 15)
    assert run(tmp_path) == 1
    assert "dfr: MISMATCH at beat 9" in capsys.readouterr().out


def test_wrong_scrambling_is_found(tmp_path, capsys):
    capture.main(["stream", "--out", str(tmp_path), "--modcod", "12", "--seed", "7"])
    assert run(tmp_path, "--scramble", "bypass") == 1
    assert "MISMATCH" in capsys.readouterr().out
