#!/usr/bin/env python3
"""Parse every document under doc/ and the README's links; fail on any reStructuredText warning or a dead link."""

import io
import re
import sys
from pathlib import Path

import docutils.core

ROOT = Path(__file__).resolve().parent.parent


def main():
    failures = 0
    documents = sorted((ROOT / "doc").rglob("*.rst"))
    if not documents:
        raise SystemExit("check_docs: no documents found under doc/")
    for path in documents:
        stream = io.StringIO()
        docutils.core.publish_doctree(path.read_text(), source_path=str(path),
                                      settings_overrides={"report_level": 2, "halt_level": 5,
                                                          "warning_stream": stream})
        if stream.getvalue():
            failures += 1
            print(stream.getvalue().rstrip())
    # Paths that the documents and the README name must exist
    for path in documents + [ROOT / "README.md"]:
        for name in re.findall(r"(?<![\w/])((?:doc|rtl|model|flow|tb|runs|tests|tools|protocol|mutation|constraints|sim)/[\w./-]+\.(?:rst|sv|py|md|png|csv|txt|json|m))\b",
                               path.read_text()):
            if not (ROOT / name).exists():
                failures += 1
                print(f"{path.relative_to(ROOT)}: names {name}, which does not exist")
    print(f"check_docs: {len(documents)} documents, {failures} problems")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
