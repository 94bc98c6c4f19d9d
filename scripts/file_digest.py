# -----------------------------------------------------------------------------
# file_digest.py    SHA-256 of a file, shared by the report scripts
# -----------------------------------------------------------------------------

import hashlib
from pathlib import Path


def sha256_file(path):
    """Hex SHA-256 of a file's contents, read in blocks of 1 MiB."""
    hasher = hashlib.sha256()
    with open(Path(path), "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()
