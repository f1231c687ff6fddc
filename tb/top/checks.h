// Check tally
#pragma once

#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <string>

class Tally {
public:
    void pass(const char* format, ...) __attribute__((format(printf, 2, 3))) {
        va_list arguments;
        va_start(arguments, format);
        report("ok   ", format, arguments);
        va_end(arguments);
        passed_++;
    }

    void fail(const char* format, ...) __attribute__((format(printf, 2, 3))) {
        va_list arguments;
        va_start(arguments, format);
        report("FAIL ", format, arguments);
        va_end(arguments);
        failed_++;
    }

    // Count a pass without a line, for checks that are reported in groups
    void quiet_pass(uint64_t count = 1) { passed_ += count; }

    bool check(bool good, const char* format, ...) __attribute__((format(printf, 3, 4))) {
        va_list arguments;
        va_start(arguments, format);
        report(good ? "ok   " : "FAIL ", format, arguments);
        va_end(arguments);
        (good ? passed_ : failed_)++;
        return good;
    }

    void note(const char* format, ...) __attribute__((format(printf, 2, 3))) {
        va_list arguments;
        va_start(arguments, format);
        report("     ", format, arguments);
        va_end(arguments);
    }

    uint64_t passed() const { return passed_; }
    uint64_t failed() const { return failed_; }

    void summary() const {
        std::printf("%llu passed, %llu failed\n", static_cast<unsigned long long>(passed_),
                    static_cast<unsigned long long>(failed_));
        std::fflush(stdout);
    }

private:
    void report(const char* mark, const char* format, va_list arguments) {
        std::fputs(mark, stdout);
        std::vfprintf(stdout, format, arguments);
        std::fputc('\n', stdout);
        std::fflush(stdout);
    }

    uint64_t passed_ = 0;
    uint64_t failed_ = 0;
};

extern Tally tally;
