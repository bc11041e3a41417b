// =============================================================================
// test.hpp : minimal unit-test registry and checks
// =============================================================================
#pragma once

#include <cstdint>
#include <functional>
#include <sstream>
#include <string>
#include <type_traits>
#include <vector>

namespace test {

struct Case {
    std::string name;
    std::function<void()> body;
};

std::vector<Case>& registry();
void fail(const char* file, int line, const std::string& message);
void skip(const std::string& reason);

struct Registration {
    Registration(const char* name, std::function<void()> body) {
        registry().push_back({name, std::move(body)});
    }
};

template <typename A, typename B>
bool equal(const A& a, const B& b) {
    if constexpr (std::is_integral<A>::value && std::is_integral<B>::value) {
        bool negative_a = std::is_signed<A>::value && a < A(0);
        bool negative_b = std::is_signed<B>::value && b < B(0);
        return negative_a == negative_b && uint64_t(a) == uint64_t(b);
    } else {
        return a == b;
    }
}

template <typename A, typename B>
void check_equal(const A& a, const B& b, const char* text_a, const char* text_b, const char* file,
                 int line) {
    if (!equal(a, b)) {
        std::ostringstream message;
        message << text_a << " == " << text_b << " (" << +a << " vs " << +b << ")";
        fail(file, line, message.str());
    }
}

}  // namespace test

#define TEST(name)                                                   \
    static void name();                                              \
    static test::Registration name##_registration(#name, name);      \
    static void name()

#define CHECK(condition) \
    ((condition) ? (void)0 : test::fail(__FILE__, __LINE__, #condition))

#define CHECK_EQ(a, b) test::check_equal((a), (b), #a, #b, __FILE__, __LINE__)

#define CHECK_THROWS(expression)                                          \
    do {                                                                  \
        bool thrown_ = false;                                             \
        try {                                                             \
            (void)(expression);                                           \
        } catch (...) {                                                   \
            thrown_ = true;                                               \
        }                                                                 \
        if (!thrown_) test::fail(__FILE__, __LINE__, "no throw: " #expression); \
    } while (0)

#define SKIP(reason) return test::skip(reason)
