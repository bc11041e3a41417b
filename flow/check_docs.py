#!/usr/bin/env python3
# =============================================================================
# check_docs.py : build the documents and fail on any warning
# =============================================================================
import sys

import docutils.core

DOCUMENTS = ["doc/specification.rst", "doc/interface.rst", "doc/design_review.rst", "doc/test_plan.rst",
             "doc/hot_pixel_list.rst"]

passed = failed = 0
for path in DOCUMENTS:
    try:
        docutils.core.publish_file(
            source_path=path, destination_path="/dev/null", writer_name="html",
            settings_overrides={"halt_level": 2, "report_level": 2, "input_encoding": "utf-8"})
        passed += 1
    except Exception as error:
        print(f"docs: {path}: {error}")
        failed += 1
print(f"docs: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
