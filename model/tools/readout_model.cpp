// =============================================================================
// readout_model.cpp : expected output of a case file
// =============================================================================
#include <cstdio>
#include <fstream>
#include <iostream>
#include <string>

#include "case_file.hpp"

namespace {

int usage() {
    std::fprintf(stderr,
                 "usage: readout_model CASE [-o EXPECTED] [--raw RAW]\n"
                 "  writes expected records, markers and fraction words of CASE\n");
    return 2;
}

}  // namespace

int main(int argc, char** argv) {
    std::string case_path, output_path, raw_path;
    for (int i = 1; i < argc; ++i) {
        std::string argument = argv[i];
        if (argument == "-o" && i + 1 < argc) output_path = argv[++i];
        else if (argument == "--raw" && i + 1 < argc) raw_path = argv[++i];
        else if (!argument.empty() && argument[0] != '-' && case_path.empty()) case_path = argument;
        else return usage();
    }
    if (case_path.empty()) return usage();

    try {
        readout::Case test_case = readout::read_case(case_path);

        if (!raw_path.empty()) {
            std::ofstream raw(raw_path);
            if (!raw) throw std::runtime_error("cannot write " + raw_path);
            readout::write_raw(test_case, raw);
        }

        if (output_path.empty()) {
            readout::write_expected(test_case, std::cout);
        } else {
            std::ofstream out(output_path);
            if (!out) throw std::runtime_error("cannot write " + output_path);
            readout::write_expected(test_case, out);
            if (!out.flush()) throw std::runtime_error("write failed: " + output_path);
        }
    } catch (const std::exception& error) {
        std::fprintf(stderr, "readout_model: %s\n", error.what());
        return 1;
    }
    return 0;
}
