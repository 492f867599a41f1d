import sys
from pathlib import Path

good, bad = Path(sys.argv[1]), Path(sys.argv[2])
bad.mkdir(parents=True, exist_ok=True)
for path in bad.iterdir():
    path.unlink()

# Cut the GDS copy short and link the other views
for path in good.iterdir():
    if path.suffix == ".gds":
        data = path.read_bytes()
        (bad / path.name).write_bytes(data[: len(data) // 2])
    else:
        (bad / path.name).symlink_to(path.resolve())
