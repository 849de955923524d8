#!/usr/bin/env python3
# ============================================================================
# docs_check.py   Parse reStructuredText documents, fail on any message
# ============================================================================

import argparse
import io
import sys

try:
    import docutils.core
    import docutils.utils
except ImportError:
    print("docs-check: docutils is not installed")
    sys.exit(1)


def check(path):
    messages = io.StringIO()
    with open(path, encoding="utf-8") as source:
        text = source.read()
    # Level 2 (warning) and above are reported and counted. Images and
    # includes are read relative to the document itself.
    settings = {
        "report_level": docutils.utils.Reporter.WARNING_LEVEL,
        "halt_level": docutils.utils.Reporter.SEVERE_LEVEL + 1,
        "warning_stream": messages,
        "input_encoding": "utf-8",
        "file_insertion_enabled": True,
        "raw_enabled": False,
    }
    try:
        docutils.core.publish_doctree(text, source_path=path, settings_overrides=settings)
    except Exception as error:
        return [f"{path}: the parse stopped: {error}"]
    return [line for line in messages.getvalue().splitlines() if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("documents", nargs="+")
    documents = parser.parse_args().documents

    failed = 0
    for path in documents:
        found = check(path)
        if found:
            failed += 1
            print(f"docs-check: {path}: {len(found)} messages")
            for line in found:
                print(f"  {line}")
    print(f"docs-check: {len(documents)} documents parsed, {failed} with a warning or error")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
