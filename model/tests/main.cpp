// =============================================================================
// main.cpp : unit-test runner
// =============================================================================
#include <cstdio>
#include <exception>
#include <string>

#include "test.hpp"

namespace test {

namespace {
int failures_in_case = 0;
std::string skip_reason;
}  // namespace

std::vector<Case>& registry() {
    static std::vector<Case> cases;
    return cases;
}

void fail(const char* file, int line, const std::string& message) {
    ++failures_in_case;
    if (failures_in_case <= 10) std::printf("  %s:%d: %s\n", file, line, message.c_str());
}

void skip(const std::string& reason) { skip_reason = reason; }

}  // namespace test

int main(int argc, char** argv) {
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    std::string filter = argc > 1 ? argv[1] : "";
    int passed = 0, failed = 0, skipped = 0;

    for (const auto& entry : test::registry()) {
        if (!filter.empty() && entry.name.find(filter) == std::string::npos) continue;
        test::failures_in_case = 0;
        test::skip_reason.clear();
        try {
            entry.body();
        } catch (const std::exception& error) {
            test::fail("exception", 0, error.what());
        } catch (...) {
            test::fail("exception", 0, "unknown");
        }

        if (test::failures_in_case > 0) {
            ++failed;
            std::printf("FAIL %s (%d)\n", entry.name.c_str(), test::failures_in_case);
        } else if (!test::skip_reason.empty()) {
            ++skipped;
            std::printf("SKIP %s: %s\n", entry.name.c_str(), test::skip_reason.c_str());
        } else {
            ++passed;
            std::printf("pass %s\n", entry.name.c_str());
        }
    }

    if (skipped > 0)
        std::printf("%d passed, %d failed, %d skipped\n", passed, failed, skipped);
    else
        std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
