// ============================================================================
// main.cpp
// Test runner for the reference model
// ============================================================================

#include "harness.h"

#include <sys/wait.h>
#include <unistd.h>

#include <csignal>
#include <cstdlib>
#include <cstring>

static const unsigned test_timeout_seconds = 600;
static const size_t failures_shown = 12;

std::vector<TestEntry> &test_registry() {
  static std::vector<TestEntry> entries;
  return entries;
}

TestRegistration::TestRegistration(const char *name, TestBody body) {
  test_registry().push_back({name, body});
}

static std::string format_message(const char *format, va_list arguments) {
  char buffer[1024];
  vsnprintf(buffer, sizeof buffer, format, arguments);
  return buffer;
}

void TestContext::fail(const char *format, ...) {
  va_list arguments;
  va_start(arguments, format);
  failures.push_back(format_message(format, arguments));
  va_end(arguments);
}

bool TestContext::check(bool condition, const char *format, ...) {
  if (condition) return true;
  va_list arguments;
  va_start(arguments, format);
  failures.push_back(format_message(format, arguments));
  va_end(arguments);
  return false;
}

void TestContext::note(const char *format, ...) {
  va_list arguments;
  va_start(arguments, format);
  std::string text = format_message(format, arguments);
  va_end(arguments);
  printf("  note  %s: %s\n", name.c_str(), text.c_str());
  fflush(stdout);
}

// Run one test in a child process
// A crash, an abort or a hang inside the model then fails only that test.
static bool run_isolated(const TestEntry &entry) {
  fflush(stdout);
  pid_t child = fork();
  if (child < 0) {
    printf("FAIL  %s: fork failed\n", entry.name);
    return false;
  }

  if (child == 0) {
    alarm(test_timeout_seconds);
    TestContext context;
    context.name = entry.name;
    entry.body(context);
    for (size_t index = 0; index < context.failures.size() && index < failures_shown; ++index)
      printf("  fail  %s: %s\n", entry.name, context.failures[index].c_str());
    if (context.failures.size() > failures_shown)
      printf("  fail  %s: %zu more\n", entry.name, context.failures.size() - failures_shown);
    fflush(stdout);
    _exit(context.failures.empty() ? 0 : 1);
  }

  int status = 0;
  waitpid(child, &status, 0);
  if (WIFEXITED(status)) return WEXITSTATUS(status) == 0;
  if (WIFSIGNALED(status))
    printf("  fail  %s: terminated by signal %d (%s)\n", entry.name, WTERMSIG(status),
           strsignal(WTERMSIG(status)));
  return false;
}

int main(int argc, char **argv) {
  std::vector<TestEntry> selected;
  for (const TestEntry &entry : test_registry()) {
    bool wanted = argc < 2;
    for (int index = 1; index < argc; ++index)
      if (strstr(entry.name, argv[index])) wanted = true;
    if (wanted) selected.push_back(entry);
  }

  int passed = 0;
  int failed = 0;
  for (const TestEntry &entry : selected) {
    bool result = run_isolated(entry);
    printf("%s  %s\n", result ? "PASS" : "FAIL", entry.name);
    fflush(stdout);
    if (result)
      ++passed;
    else
      ++failed;
  }

  printf("%d passed, %d failed\n", passed, failed);
  return (failed == 0 && passed > 0) ? 0 : 1;
}
