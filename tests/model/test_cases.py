from pathlib import Path

from model import generate

CASES = Path(__file__).resolve().parents[1] / "cases"
GENERATED = {case.name for case in generate.cases()}


def generated_files(folder):
    # other areas keep their own inputs beside the generated cases
    return sorted(path.relative_to(folder) for path in folder.rglob("*")
                  if path.is_file() and (path.parts[len(folder.parts)] in GENERATED or path.parent == folder))


def test_cases_are_current(tmp_path):
    # the committed cases must be what the generator writes now
    assert generate.main(["--out", str(tmp_path)]) == 0
    written = generated_files(tmp_path)
    assert written == generated_files(CASES)
    for name in written:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name


def test_case_size_limits():
    for name in GENERATED:
        assert (CASES / name / "input.hex").stat().st_size < 48 * 1024
    total = sum((CASES / name).stat().st_size for name in generated_files(CASES))
    assert total < 760 * 1024


def test_directed_cases_are_current(tmp_path):
    # the header latency runs read their own cases, which the generator writes apart from the others
    assert generate.main(["--out", str(tmp_path), "--directed"]) == 0
    folder = tmp_path / generate.DIRECTED_FOLDER
    committed = CASES / generate.DIRECTED_FOLDER
    written = sorted(path.relative_to(folder) for path in folder.rglob("*") if path.is_file())
    assert written == sorted(path.relative_to(committed) for path in committed.rglob("*") if path.is_file())
    for name in written:
        assert (folder / name).read_bytes() == (committed / name).read_bytes(), name


def test_directed_case_size_limits():
    folder = CASES / generate.DIRECTED_FOLDER
    for case in generate.directed_cases():
        assert (folder / case.name / "input.hex").stat().st_size < 48 * 1024
    assert sum(path.stat().st_size for path in folder.rglob("*") if path.is_file()) < 256 * 1024
